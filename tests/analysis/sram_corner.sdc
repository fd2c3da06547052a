# SRAM DERATES
# The register-file macros have a typical view only. Here their delays are scaled by the standard cells' own
# ratio from TT to the corner (sram_ratio, set by the caller), with the usual 5% on top, in place of the
# functional constraints' flat 10%. At SS the setup and hold times are scaled too, since both grow in a
# slower macro. At FF they keep their typical 50 ps, because scaling would only loosen them.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay [expr {1.05 * $::sram_ratio}] $macros
set_timing_derate -early -cell_delay [expr {0.95 * $::sram_ratio}] $macros
if {$::sram_ratio > 1.0} {
  set_timing_derate -late -cell_check $::sram_ratio $macros
  set_timing_derate -early -cell_check $::sram_ratio $macros
}

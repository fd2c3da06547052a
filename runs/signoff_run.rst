Whole sign-off from a clean checkout
====================================

``make signoff`` ran as one command on a clean checkout of commit ``d451a88`` with an
empty build folder and an empty HOME. It rebuilt both levels from the RTL to GDS and
their views, ran the sign-off command on the partition and then on the top, and then
the project's own checks. The layout is the same as route-t13 (runs/closure.rst), and
the partition's the same as route-p3. It took 53 minutes on 15 cores.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=10777 die_area_um2=4090.8 cell_area_um2=2284.7 power_mw=1.5825 setup_slack_ns=0.054248 hold_slack_ns=0.009985

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst remap81545/A 0.1098 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD: 1.4531 % (at most 2); drop/VSS: 1.533 % (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  mutants      all 30 of 30 caught; control 19 of 20 caught (2 others proved equivalent)
   PASS  coverage     lines 99.904 %, branches 99.701 %
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=47985 die_area_um2=47550 cell_area_um2=11094 power_mw=146.3 setup_slack_ns=0.023107 hold_slack_ns=0.010033

``lock`` is not applicable in a checkout that stands alone; the locked limits are the
ones in signoff/. The bench of this commit predates the new reset_plane phase, so the
top's mutant figures are those of the older bench; the newer bench catches the same 30
and 19, and plane 1's receive-side mutant on every seed (runs/closure.rst).

Own checks
----------

.. code-block:: text

   targets-rcc_plane: verdict: every item passed
   targets-rcc_top:   FAIL offsets/routed/FF: u_bank0.u_post.g_ring[0].u_ring_ram.u_macro/rclk at -38.2 ps for -60, ... and 33 more
   flat-timing:       FAIL setup/func/SS: WNS -81.0 ps at u_plane3/u_rx.data_q[35]$_SDFF_PP0_/D, TNS -335.3 ps over 11 endpoints
                      PASS hold/func/FF: WNS 10.9 ps; every shift item passes
   scan-shift:        PASS scan flush: 72 chains, longest 449 flops, 601 shift cycles
   reset-x:           PASS reset rcc_top: control outputs known from 0 core cycles (AXI4-Lite 16) and 0 plane cycles after the release
   latency:           latency 12 cycles, limit 16

The offsets at FF are the miss of runs/closure.rst. Flat timing is new: it was not run
on the trial layouts of route-t10 to route-t13. The worst paths run from
``plane_data0`` and ``plane_data3`` ports through the port buffer, seven hold buffers
and about ten repeaters to the partition pin, and then into ``u_rx.data_q``:

.. code-block:: text

   450.0  667.7 v input external delay
    34.6  703.6 v input51339/Y (BUFx2_ASAP7_75t_L)
    53.8  812.1 v hold71716/Y (BUFx4_ASAP7_75t_R)
    ...   (hold71717 to hold71722, load_slew and wire repeaters)
    43.7 1357.5 v u_plane0/input2618/Y (BUFx2_ASAP7_75t_R)
          1444.3   data arrival time
          1404.0   data required time
           -40.2   slack (VIOLATED)

The hierarchical sign-off, which reads the partition through its Liberty views, passes
these paths. A likely cause, not confirmed: since the plane port buffers moved next to
their ports, the path from the port to the partition pin has lost the wire that covered
its hold, and the top's hold repair, which reads the partition's view, added the chain. Why the view and flat timing
disagree by this much on these pins was not found in this session, so the item stays
open.

Not run in this run: ``make mutant-proofs`` and ``make mutant-four-state`` (run on
their own, both pass), the hand-off package and its acceptance.

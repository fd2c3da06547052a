Shift constraints: scan enable held off the clock gates
=======================================================

Both levels' shift constraints held ``scan_en`` at 1 on its port. The value reached the
test pins (``SE``) of the ``ICGx1_ASAP7_75t_R`` clock gates, and with the kit's Liberty a
gate whose test pin is held at 1 passes no rising edge, so every register behind a gate
went untimed in shift. The sign-off and flat timing read these files. Only the hand-off
SDC was corrected, by the flow's step that writes the mode constraints, so the hand-off
set was not the set that was signed off.

We checked the release 1.0 files in a flat session of the routed top and partitions
(``make targets-bad-rcc_top``, case ``flat_held_scan_en``, on the build of the release 1.0 run):

.. code-block:: text

   FAIL constrained/shift/SS: 0 unclocked register pins, 22060 unconstrained endpoints, 0 inputs without delay, ...
   FAIL constrained/shift/FF: 0 unclocked register pins, 22060 unconstrained endpoints, 0 inputs without delay, ...

The gated registers do receive the clock, so check_setup names them as unconstrained
endpoints (their ``SI`` and ``D`` pins and the outputs behind them) rather than as
unclocked. A partition on its own shows 3,327 such endpoints.

Fix
---

- The shift constraints of each level walk the tree below ``scan_en`` through its
  buffers and inverters, and into any hierarchy of the netlist, and hold every load at
  1, or at 0 behind an odd number of inverters. The gates' test pins are left free.
  The walk finds its loads by connection, not by name, so the same file serves the
  synthesized netlist, the placed and routed databases and the flat netlists of the
  top with its partitions. Before the scan flops are swapped in, it holds nothing.
- With its gate pins free, ``scan_en`` needs a budget, or the test pins are
  unconstrained endpoints and the port has no input delay. It takes the core clock's
  shift budget (0 to 2,000 ps from the mean arrival), the same as the core chains'
  ``scan_in`` pins. The gates of the plane clocks take it as a crossing from the core
  clock, which the shift constraints time in phase, like every other shift path.
- ``test_mode`` stays held on its port. At the top it reaches only the two inputs of
  the configuration clock mux, through buffers and inverters, and in the partition it has no
  load. In the routed top all 86 gates have both ``SE`` and ``ENA`` unheld (logic X),
  and in the partition all 40.
- The flow's mode SDC step no longer moves case analysis. It stops with an error if
  any gate's test pin is held at 1 (seen on the release file: "40 clock gates have
  their test pin held at 1"). It gathers the timer's per-pin case analysis into
  one command per value, so that the hand-off packager can find the reason.
- The hand-off packager resolves the source constraints with stub queries. It now
  has stubs for ``get_full_name`` and ``get_property``, and the pins of a net match
  any pin name.
- Flat timing has a new item ``constrained/MODE/CORNER``, which counts unclocked
  register pins, unconstrained endpoints and ports without a delay from check_setup.
  Forwarded clock ports (``cfg_clk_out``) are not counted. A report line that the
  check cannot parse, or a count that differs from the names listed, fails the item.
  In shift at the top it also writes the chain hops through the partitions' scan
  ports (``shift_SS_hops.txt``, ``shift_FF_hops.txt``).
- ``make targets-bad-rcc_top`` runs flat timing again with the release 1.0 top
  shift file as a test case, and expects ``constrained/shift/SS`` and
  ``constrained/shift/FF`` to fail.

Hand-off constraints
--------------------

We ran the mode SDC step by hand on each routed database of the release 1.0 build. It
no longer prints a "held test enable" message, and no gate test pin is held. The case
analysis it writes is exactly the set that a separate timer session resolves from the
committed file on the same netlist. It is also the set that the release 1.0 hand-off
held after the move.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins held at 1
     - Ports held at 1
     - Equal to the committed set
     - Equal to release 1.0 hand-off
   * - ``rcc_plane``
     - 3,666
     - ``test_mode``
     - yes
     - yes
   * - ``rcc_top``
     - 13,581 (with the four partition pins)
     - ``test_mode``
     - yes
     - yes

The packager's reason matching and the acceptance check of the SDC both pass on
these files.

Scan enable tree
----------------

With the gates' test pins timed, the first make signoff run of the new files (999ee68)
failed flat timing in shift at SS, by 33.7 ps at
``u_bank0.u_input.g_group[0].u_tail_gate.u_icg/SE``; the sign-off read +28.7 ps there,
counting the budget from its own mean. The held-net repair, which buffers the
``scan_en`` tree for slew with the case analysis lifted, had strung about 60 buffers one
after another, 2.6 ns from the port to the farthest gate. It now bounds that path to
1,800 ps (the 5,000 ps shift cycle less the 2,000 ps budget, the gates' early clocks,
their setup and the uncertainty) and repairs it (931f2d0).

Timing
------

Worst slack in shift mode, in ps. Before: the make signoff run of dd9ba68 (release 1.0),
whose shift files held ``scan_en`` on the port. After: the make signoff run of 931f2d0
(release 1.1).

.. list-table::
   :header-rows: 1

   * - Scope
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Flat (``make flat-timing``)
     - SS
     - 891.7
     - 305.8
     - 35.7
     - 30.6
   * - Flat
     - FF
     - 1,008.5
     - 712.6
     - 10.3
     - 10.9
   * - ``rcc_plane``, sign-off
     - SS
     - 318.0
     - 318.0
     - 29.6
     - 29.6
   * - ``rcc_plane``, sign-off
     - FF
     - 718.7
     - 718.7
     - 10.0
     - 10.0
   * - ``rcc_top``, sign-off
     - SS
     - 1,039.7
     - 1,039.0
     - 40.5
     - 36.9
   * - ``rcc_top``, sign-off
     - FF
     - 1,075.1
     - 1,074.7
     - 10.1
     - 9.0

Before, flat timing left every register behind a clock gate untimed in shift. After,
the ``constrained`` item of flat timing reads 0 unclocked register pins, 0
unconstrained endpoints and no port without a delay in both modes and at both corners,
and the top times 58,762 endpoints, its 86 gate test pins among them. The sign-off's
own figures at the top barely move: it timed the gated registers before as well. The
hand-off SDC of shift mode is written by ``mode_sdc`` from the committed file; its
step printed no move of a held port in the run, and it would have stopped had a gate's
test pin been held.

Scan hops across the partitions
-------------------------------

Each partition's chains run straight from a top ``scan_in`` port to their first flop,
and from their last flop to a top ``scan_out`` port; no top flop lies on either side,
so each hop is a port path under the shift budget. Flat timing writes all 80 hops in
shift (``shift_SS_hops.txt``, ``shift_FF_hops.txt`` of its folder). The hop with the
least hold slack at FF for each partition and direction, from the run of 931f2d0:

.. list-table::
   :header-rows: 1

   * - Partition
     - From
     - To
     - Hold FF
     - Hold SS
     - Setup SS
   * - 0
     - ``scan_in[8]``
     - ``u_plane0/u_window.g_entry[1].code_q[43]``
     - 128.5
     - 239.7
     - 2,423.5
   * - 0
     - ``u_plane0/u_fifo.g_entry[17].entry_q[23]``
     - ``scan_out[2]``
     - 183.5
     - 363.0
     - 2,428.9
   * - 1
     - ``scan_in[17]``
     - ``u_plane1/u_window.g_entry[1].code_q[53]``
     - 101.6
     - 204.7
     - 2,466.8
   * - 1
     - ``u_plane1/u_fifo.g_entry[16].entry_q[45]``
     - ``scan_out[11]``
     - 155.9
     - 307.4
     - 2,492.6
   * - 2
     - ``scan_in[29]``
     - ``u_plane2/u_window.g_entry[0].code_q[32]``
     - 82.5
     - 195.1
     - 2,474.2
   * - 2
     - ``u_plane2/u_fifo.g_entry[14].entry_q[14]``
     - ``scan_out[23]``
     - 150.3
     - 314.0
     - 2,481.8
   * - 3
     - ``scan_in[36]``
     - ``u_plane3/u_window.upd_base_q[8]``
     - 22.3
     - 83.6
     - 2,604.2
   * - 3
     - ``u_plane3/u_window.upd_base_q[15]``
     - ``scan_out[36]``
     - 105.9
     - 228.9
     - 2,585.3

Over all 80 hops the least setup slack at SS is 2,288.0 ps and the least hold slack
74.8 ps at SS and 22.3 ps at FF.

Release 2.0 goes further: the shift constraints no longer hold ``scan_en`` on any load,
so its transition is timed to every scan flop and clock gate, and the tree is repaired
to every load (the release 2.0 record).

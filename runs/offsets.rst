Scheduled offsets at both corners
=================================

Release 1.0 met the scheduled offsets at SS (every sink within 17.7 ps of plan) and
missed them at FF on 38 of the 40 SRAM clock pins (-22.0 to -39.3 ps for -60). These
runs start from the layout of release 1.0 (route-t15) and change only the top's clock
tree step, its global routing step and its ECO. Figures are the own check's
(``clock_targets.py``, offsets from the mean arrival of the unscheduled core_clk sinks,
flat with the partitions): at global routing on the router's estimate, routed on the
flow's extraction.

What spread the pins
--------------------

We traced every SRAM clock pin of release 1.0 back to the clock root on the routed
layout. The tree gave each of the 40 pins a buffer of its own (BUFx12f, fanout 1), at
five to seven levels below the root, so the pins of one RAM sat on two branches and the
pins of one bank on up to ten. The last segment into a pin ran 2.4 to 21.3 um on M3 to
M7. The state RAMs' pins were driven from the west side of the west ring column, across
it on 19 to 20 um of M6. The spread over the 40 pins was 23.8 ps at SS and 20.6 ps at
FF, and the offsets kept 0.48 to 0.62 of their slow value at FF, the pins with long
last segments least.

Both corners fit a pin only where its slow offset lies within -80 and -40 ps and its
fast one within -80 and -40 ps. With a ratio of 0.55 that leaves slow offsets from -80
to -73 ps, narrower than the spread.

Attempts
--------

route-t16, one branch a bank
   Before the tree, a root buffer amid the bank's RAMs drives one leaf beside each RAM's
   clock pins, and each leaf drives both of its RAM's pins. The branch is aimed at
   -77 ps, from which FF would land at about -42. At global routing the pins of a bank
   lay within 4.8 ps of each other in three banks, but bank 2 spread over 11.9 ps: the
   branch cells belonged to no fence, so legalizing put five of them across the RAM
   column, and the tree builder split each leaf's two pins onto buffers of its own
   again. The banks landed 15 ps apart (-92.2 to -72.0 ps at SS, -54.2 to -39.0 at FF):
   24 pins off plan at SS, 2 at FF, 14 met at both. Not routed.

route-t17, the branch kept in its fence and trimmed
   The branch cells join the bank's fence, and their nets are kept from the tree
   builder. Each bank's branch is built early by 25 ps, and after the tree one or two
   delay cells in front of its root are picked so that its pins land on -77 ps at SS on
   the placement estimate. Within a bank the pins now lay within 4.3 ps at global
   routing, but global routing moved the banks by -9 to +6 ps from where the trim had
   put them (-86.8 to -69.9 ps at SS, -57.8 to -36.7 at FF): 15 pins off plan at SS, 10
   at FF. Not routed.

route-t18, an RVT chain sized for both corners at every step
   A chain of three delay cells stands in front of each root, and the branch is built
   70 ps early. The chain's sizes, from RVT buffers, whose delay falls more from SS to
   FF than the LVT tree's, are picked after the tree, again at global routing on its
   wires and again in the ECO on the extracted wires, so that the worse of the two
   corners lands nearest -60 ps. A size changes no wire. At global routing all 40 pins
   met both corners (-69.2 to -64.4 ps at SS, -50.8 to -45.0 at FF). The first routed
   run, without the trim in the ECO, lost it again: detailed routing moved the banks by
   about 9 ps, and 15 pins missed at FF (-42.4 to -35.2 ps). It also put 13.1% of the
   cell area into hold buffers (limit 10%): the latencies set on the SRAM pins for the
   tree builder stayed on them as ideal clocks through the tree step's hold repair,
   which then padded every path out of the SRAMs (14,442 buffers in one pass, a path
   from a ring RAM to ``data_code_q[13]`` kept 11 buffers at 264.7 ps of slack). With
   the latencies removed after the tree and the trim in the ECO, every target passed
   routed (-70.9 to -66.1 ps at SS, -48.0 to -40.7 ps at FF, hold buffers 8.01%), with
   0.7 ps to spare at FF on bank 2.

route-t19, the miss judged as the check reads it
   The flow's session holds both corners and reads the late arrival at the slow corner
   and the early one at the fast corner, while the own check takes the midpoint of the
   early and late arrival at one corner. On route-t18 the check read the banks 4.0 to
   5.5 ps later at SS and 0.8 to 1.5 ps earlier at FF than the flow did. The trim now
   judges its miss with that difference added, and may also pick two LVT sizes.

   .. code-block:: text

      global route   SRAM pins SS -74.6 .. -66.6 ps   FF -52.7 .. -45.7 ps   all 40 within plan at both corners
                     loop registers SS -8.8 .. +26.4 ps (30 over +20), FF +0.5 .. +31.3 ps
      routed         SRAM pins SS -74.6 .. -68.2 ps   FF -49.7 .. -43.4 ps   all 40 within plan at both corners
                     loop registers SS -14.8 .. +11.8 ps, FF -4.9 .. +16.0 ps
                     every target of the top passes: hold buffers 8.20%, SLVT 6.75%, utilization 52.1%
                     flow's extraction after the ECO: core_clk setup +7.6 ps, hold +10.7 ps

   The bank loop registers read late at global routing, as they did on route-t15
   (+20.3 ps), and land within plan once routed.

The routed last segment into each pin now runs 2.5 to 5.5 um on M3 to M6, from a leaf
that drives only its RAM's two pins, at eight levels below the root for every pin.
route-t20, route-t19 with the scan enable tree repaired (shift constraints record), is the
layout of release 1.1; the trim gave it the SRAM pins at -79.3 to -73.3 ps at SS and
-48.7 to -42.1 ps at FF, within plan with 0.7 ps to spare at SS and 2.1 ps at FF. Its
whole sign-off run is recorded in the release 1.1 run record.

Clock skew ECO at both corners
==============================

Run S2 is the skew ECO (``scripts/eco_skew.tcl``) changed to judge the slow and the fast corner in one session, as ``make measure`` judges them. In run S1 it read SS alone, and on a copy of E1 it left the skew at 55.2 ps at SS but 67.8 ps at FF, over the specification's 62.5 ps (Specification, Clocking). The flow is that of the commit that carries this record, on a machine with 15 cores and 47 GB.

Cause
-----

With both corners loaded, the timer's pin properties merge them. On T6, a register's clock pin gave ``arrival_max_rise`` 330.6 ps and ``arrival_min_rise`` 165.8 ps, which are the slow corner's late arrival and the fast corner's early one. A probe read the same pin's paths one by one, and each path's tag names its corner:

::

    max rise 3.306e-10 tag {22294 slow ^max clk ^ (clock prop) ...}
    max rise 1.872e-10 tag {22302 fast ^max clk ^ (clock prop) ...}
    min rise 2.908e-10 tag {22292 slow ^min clk ^ (clock prop) ...}
    min rise 1.658e-10 tag {22300 fast ^min clk ^ (clock prop) ...}

The timer's command to pick a corner for later commands (``set_scene``) fails in this build with ``invalid command name "set_scene_cmd"``.

Fix
---

The session now loads every corner in ``CORNERS`` (``slow fast``), each with its own sign-off SPEF, and reads each sink's rising clock arrivals from its paths, by the corner in the tag. A sink's arrival at a corner is midway between its early and late arrival there, as in ``make measure``. Each step works on the corner with the wider skew, tries the twins on the clock paths of that corner's latest and earliest sinks, and keeps the swap that narrows the wider of the two skews most, then their sum. It stops when both are within 55 ps. Setup and hold WNS are now taken over both corners, so the hold guard also reads FF. A trial swap re-reads only the sinks under the swapped cell's driver, and the timer is brought up to date only to the deepest sink's level, so that no data path is timed for a trial.

Trial on T6
-----------

On the same copy of T6 as in S1 (variant ``skewtest``, two threads), with the flow's parasitics for both corners. It made the same five swaps as S1, and its own reading at FF agrees with ``make measure``'s FF session on S1's result (37.5 ps)::

    eco_skew: 5788 clock sinks, 1532 cells on the clock network
    eco_skew: before the swaps: slow 78.8 ps (329.9 to 408.7 ps), fast 45.4 ps (183.8 to 229.1 ps), setup WNS -9.77 ps, hold WNS -13.13 ps
    eco_skew: swap 1: clkbuf_leaf_58_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, slow 72.3 ps (336.4 to 408.7 ps), fast 42.4 ps (186.7 to 229.1 ps), ..., 51 s
    ...
    eco_skew: after 5 swaps: slow 53.2 ps (338.7 to 391.9 ps), fast 37.5 ps (186.8 to 224.2 ps) against a target of 55 ps at each corner, setup WNS -9.77 ps, hold WNS -13.13 ps over slow, fast

It took 249 s, against S1's one-corner session, whose time was not logged.

P9's ECO
--------

``make partition-eco-vt`` on P9's finished database, with sign-off's SS and FF parasitics of P9's routing (``signoff --only parasitics``, 982 s), on twelve threads beside the top's rebuild. The skew ECO made 36 swaps (32 to SLVT, 4 to RVT) and refused 12 in 2,361 s of search::

    eco_skew: 22098 clock sinks, 5791 cells on the clock network
    eco_skew: before the swaps: slow 103.1 ps (324.6 to 427.7 ps), fast 69.0 ps (190.2 to 259.1 ps), setup WNS -24.75 ps, hold WNS 2.53 ps
    eco_skew: swap 1: clkbuf_0_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, slow 99.1 ps (324.6 to 423.7 ps), fast 68.0 ps (190.2 to 258.2 ps), setup WNS -24.75 ps, hold WNS 2.53 ps, 280 s
    ...
    eco_skew: swap 8: clkbuf_4_6_0_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, slow 76.3 ps (327.0 to 403.3 ps), fast 61.6 ps (190.3 to 252.0 ps), setup WNS -18.00 ps, hold WNS 2.53 ps, 922 s
    ...
    eco_skew: no swap narrows the skew further
    eco_skew: after 36 swaps: slow 55.6 ps (333.2 to 388.8 ps), fast 54.0 ps (193.3 to 247.2 ps) against a target of 55 ps at each corner, setup WNS -17.93 ps, hold WNS 2.53 ps over slow, fast

The free registers' root (``clkbuf_0_clk_regs``, ``clkbuf_regs_0_clk``) and the delay buffers that the tree builder put above it (``delaybuf_53_clk``, ``delaybuf_54_clk``) gave the first steps, as on E1. Swap 8 slowed the capture side of the worst setup path, the parity cache's line buffer into the pairing queue's slot 7, and took setup from -24.75 ps to -18.00 ps. The last refusals were the SLVT twins of ``clkbuf_3_2_0_clk`` and ``clkbuf_3_0_0_clk``, which would have taken setup under -17.93 ps, so SS stopped 0.6 ps above the target.

The threshold-voltage ECO then made 241 swaps in two passes, 214 for setup and 27 for hold:

.. list-table::
   :header-rows: 1

   * - figure, flow's constraints on sign-off's parasitics
     - P9 finished
     - after the skew ECO
     - after the threshold-voltage ECO
   * - skew at SS (ps)
     - 103.1
     - 55.6
     - 55.6
   * - skew at FF (ps)
     - 69.0
     - 54.0
     - 54.0
   * - setup WNS (ps)
     - -24.75
     - -17.93
     - -0.10
   * - setup TNS (ps)
     - not read
     - -1,250.03
     - -0.10
   * - hold WNS (ps)
     - 2.53
     - 2.53
     - 7.86
   * - slew violations
     - 0
     - 0
     - 0

The skew after the threshold-voltage ECO is ``make measure``'s script on the final database with the flow's own extraction (``measure_design: PASS``): 55.6 ps at SS, from ``u_ch0/u_pcache/buffer_line_q[2]`` to ``u_ch0/u_pcache/valid_q[96]``, and 54.0 ps at FF, with utilization at 48.9% and SLVT at 12.8% of cells. The threshold-voltage ECO leaves clock cells alone, so the skew ECO's own figures stand. The one setup miss left (-0.10 ps) is from the input port ``mc0_rd_tag[0]`` to ``u_ch0/u_decode/data_q[233]``, on the flow's constraints. The extraction took 16 min, and ``make partition-eco-vt`` 1 h 35 min: 43 min of skew ECO, 20 min of threshold-voltage ECO and 31 min of the flow's final report and GDS.

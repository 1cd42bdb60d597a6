Clock skew ECO
==============

Run S1 is the first trial of the skew ECO (``scripts/eco_skew.tcl``), which swaps cells of a routed level's clock tree for their threshold-voltage twins until the level's skew is within the specification's limit (Specification, Clocking: 62.5 ps). Both levels had missed that limit in every build: the partition by 118.6 ps at SS in run E1 (164.8 ps in P7), the top by 78.8 ps at SS in run T6. The flow is that of the commit that carries this record; the machine had 15 cores and 47 GB, with P9's detailed route on twelve of them.

Cause
-----

A probe session read E1's final database with its extracted parasitics and ``make measure``'s constraints at SS, walked the clock network as ``make measure`` walks it, and wrote each cell's and each sink's arrival. Each sink's arrival is midway between its early and late arrival, as ``make measure`` takes it. The tree builder built two trees below the root, one for the clock gates and one for the free registers, and balanced them with a chain of three delay buffers at the free registers' root:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - earliest (ps)
     - median (ps)
     - latest (ps)
   * - clock gates and the registers behind them
     - 8,879
     - 329.8
     - 365.0
     - 392.5
   * - free registers
     - 13,219
     - 354.5
     - 378.7
     - 448.4

The free registers' tree arrives late as a whole, and it alone spreads over 94 ps. Of its 710 sinks after 400.5 ps, 360 are the valid and dirty bits of channel 0's parity cache (``u_pcache/valid_q``, ``dirty_q``). Four buffers of the tree's fifth level hold 606 of the 710. The latest sinks of all hang on one of them, ``clkbuf_5_0__f_clk_regs``, which drives 18 leaves over 51 fF, so that its leaves' inputs arrive 20 to 31 ps after its output. The earliest sinks are behind clock gates of channel 0's read-modify-write unit and write buffer (``u_rmw``, ``buffer_data_q``). Of the 22,098 sinks, 21,326 fall in one window of 62.5 ps (338 to 400.5 ps), so the skew is set by fewer than 4% of them.

Fix
---

A cell's threshold-voltage twins in the kit have the same footprint and pins, so a swap in the clock tree moves nothing and changes no wire. In the same probe session at SS, swapping ``clkbuf_5_0__f_clk_regs`` from ``BUFx12_ASAP7_75t_L`` to the SLVT twin took its latest sink 7.0 ps earlier, the leaf ``clkbuf_leaf_299_clk_regs`` a further 12.4 ps, and the parent ``clkbuf_4_0_0_clk_regs`` a further 4.9 ps; the RVT twin of ``clkbuf_5_0__f_clk_regs`` took it 11.5 ps later than the LVT cell. A greedy search in the probe, with no guard on slack, took the skew at SS from 118.6 ps to 61.0 ps in 19 swaps and to 51.1 ps in 66, where no swap narrowed it further; setup WNS at SS went from +5.1 ps to -29.4 ps on the way.

``scripts/eco_skew.tcl`` is that search with guards, as a stage of the threshold-voltage ECO (``make partition-eco-vt`` and ``make top-eco-vt`` run it first when ``ECO_SKEW`` is 1, the default):

- one session at SS, with sign-off's parasitics from a file and no estimated parasitics, so that a swapped cell's nets keep the file's (the count of unannotated drivers stayed the same in the probe after its swaps);
- each step tries a faster twin for every cell on the clock path of the latest sink and a slower twin for every cell on the path of the earliest, and keeps the one swap that narrows the spread most;
- a swap is refused where it takes setup WNS under -10 ps (``ECO_SKEW_SETUP_FLOOR``) or hold WNS under 0 (``ECO_SKEW_HOLD_FLOOR``), or further under where either was already lower;
- it stops at 55 ps (``ECO_SKEW_TARGET``), which leaves 7.5 ps of the limit for the fast corner, which the session does not read;
- the threshold-voltage ECO then starts from its database (``ECO_VT_SOURCE=6_1_skew``) and repairs setup, hold and slew at both corners as before.

Trial on T6
-----------

On a copy of T6's final database (variant ``skewtest``, two threads), with the flow's constraints and the flow's extracted parasitics at SS. The session's log::

    eco_skew: 5788 clock sinks, 1532 cells on the clock network
    eco_skew: before the swaps: skew 78.8 ps (329.9 to 408.7 ps), setup WNS -9.77 ps, hold WNS -13.13 ps
    eco_skew: clkbuf_3_6_0_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R refused: setup WNS -9.77 ps, hold WNS -18.82 ps
    eco_skew: swap 1: clkbuf_leaf_58_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, skew 72.3 ps (336.4 to 408.7 ps), setup WNS -9.77 ps, hold WNS -13.13 ps
    eco_skew: swap 2: delaybuf_6_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, skew 65.8 ps (336.4 to 402.2 ps), setup WNS -9.77 ps, hold WNS -13.13 ps
    eco_skew: swap 3: delaybuf_7_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, skew 60.5 ps (336.4 to 396.9 ps), setup WNS -9.77 ps, hold WNS -13.13 ps
    eco_skew: swap 4: clkbuf_3_4_0_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, skew 55.5 ps (336.4 to 391.9 ps), setup WNS -9.77 ps, hold WNS -13.13 ps
    eco_skew: clkbuf_3_3_0_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R refused: setup WNS -20.46 ps, hold WNS -4.01 ps
    eco_skew: clkbuf_leaf_26_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R refused: setup WNS -9.72 ps, hold WNS -13.18 ps
    eco_skew: swap 5: clkbuf_0_g_channel[0].u_ports/u_rd/head_clk_split8 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, skew 53.2 ps (338.7 to 391.9 ps), setup WNS -9.77 ps, hold WNS -13.13 ps
    eco_skew: after 5 swaps: skew 53.2 ps (338.7 to 391.9 ps) against a target of 55 ps, setup WNS -9.77 ps, hold WNS -13.13 ps at slow

The delay buffers that the tree builder put at the free registers' root (``delaybuf_6_clk``, ``delaybuf_7_clk``) gave the largest steps. ``make measure``'s script on the result, with the same parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - T6 (ps)
     - after 5 swaps (ps)
     - limit (ps)
   * - SS
     - 78.8
     - 53.2
     - 62.5
   * - FF
     - 45.4
     - 37.5
     - 62.5

The setup and hold figures in the log are the flow's constraints on the flow's parasitics, not sign-off's; the setup and hold of the result were not judged by sign-off, and the threshold-voltage ECO did not run on it. An earlier start of the same trial, before the hold guard was added, took the same first four swaps and then one that took hold at SS from -13.13 ps to -18.91 ps, which is why the guard is there.

Trial on E1
-----------

On a copy of E1's final database (variant ``skewe1``, two threads), with the flow's constraints and sign-off's SS parasitics of P8's routing, which E1's swaps did not change. It ran beside the last iterations of P9's detailed route, with the swap in use, in about 32 minutes. The session's first and last lines::

    eco_skew: 22098 clock sinks, 5791 cells on the clock network
    eco_skew: before the swaps: skew 118.6 ps (329.8 to 448.4 ps), setup WNS 2.28 ps, hold WNS 12.11 ps
    eco_skew: clkbuf_0_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R refused: setup WNS -13.90 ps, hold WNS 14.87 ps
    eco_skew: swap 1: clkbuf_1_0_1_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, skew 111.0 ps (337.4 to 448.4 ps), setup WNS -0.15 ps, hold WNS 12.11 ps
    ...
    eco_skew: swap 30: clkbuf_leaf_294_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, skew 60.7 ps (349.0 to 409.6 ps), setup WNS -9.45 ps, hold WNS 2.47 ps
    ...
    eco_skew: no swap narrows the skew further
    eco_skew: after 41 swaps: skew 55.2 ps (354.5 to 409.6 ps) against a target of 55 ps, setup WNS -9.45 ps, hold WNS 0.98 ps at slow

It made 41 swaps (19 to SLVT, 22 to RVT) and refused 16 for the setup floor. The threshold-voltage ECO then started from its database (``ECO_VT_SOURCE=6_1_skew``, four threads, both corners, sign-off's SS and FF parasitics) and made 141 swaps, 55 for setup and 86 for hold::

    eco_vt: before the swaps
    worst slack max -9.45
    worst slack min 0.98
    tns max -167.35
    eco_vt: max slew violations 63
    ...
    eco_vt: after the swaps
    worst slack max 0.12
    worst slack min 4.98
    tns max 0.00
    eco_vt: max slew violations 63

The slew misses are E1's own, on the scan-enable nets that need buffers (P9 carries them). ``make measure``'s script on the skew ECO's database, with the same parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - E1 (ps)
     - after 41 swaps (ps)
     - limit (ps)
   * - SS
     - 118.6
     - 55.2
     - 62.5
   * - FF
     - 88.1
     - 67.8
     - 62.5

At FF the skew misses the limit: from ``u_ch1/u_pcache/drain_data_q[135]`` to ``u_ch0/u_pcache/valid_q[34]``. The session reads only SS, and a threshold-voltage swap moves an arrival by a different share at FF, so the 7.5 ps left for FF were not enough here, although they were on T6 (37.5 ps). The timer's pin properties give one arrival over all loaded corners, so a session with both corners cannot read each corner's spread from them; judging FF needs a second session at FF, or the arrivals read per corner in another way. Neither is written yet. Sign-off did not judge either database of this trial.

Not run
-------

The skew ECO has not run in any build's ``partition-eco-once`` or ``top-eco-once``, and sign-off has not judged a database that it changed. The trial on E1 is not the build's partition: P9 is, once routed and finished.

Top level rebuilt on P9
=======================

Run T7 builds the top level again from synthesis on the views of run P9, the partition rebuilt with its stitch's port buffers, its scan-input delays and the slew repair after global routing. The top gets the same slew repair after global routing (``scripts/post_grt_repair.tcl``) and the fixed delay (HB3xp67) after each shell scan input. The build ran ``make top-finish`` on eight threads, beside P9's ECO and sign-off.

The top was built on P9's views as finished, written from 03:38 to 03:51, while P9's skew and threshold-voltage ECO ran. The ECO changes no footprint, pin or wire, so the abstract that it wrote again afterwards is the same file byte for byte. Only the timing views changed, and they were put in place at 05:27, while the top was in detailed routing. The top's placement, tree and global route therefore stand on P9's timing before its ECO, and its final report, ECO and sign-off on P9's timing after it. The partition's ECO moved its clock arrivals by up to 39 ps at SS (latest sink 427.7 ps before, 388.8 ps after), and the top's tree was balanced to the earlier insertion delay.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 1 min 12 s
     - 0.5 GB
   * - floorplan, with its timing repair
     - 2 min 1 s
     - 0.9 GB
   * - macro, taps and grid
     - 1 min 18 s
     - 0.8 GB
   * - global placement with the stitch
     - 3 min 42 s
     - 1.4 GB
   * - resizing and detailed placement
     - 5 min 29 s
     - 1.0 GB
   * - clock tree with its repairs
     - 8 min 6 s
     - 1.2 GB
   * - global route with its repairs
     - 13 min 25 s
     - 1.9 GB
   * - detailed route
     - 2 h 57 min 24 s
     - 12.6 GB
   * - fill, final report and GDS merge
     - 7 min 25 s
     - 2.0 GB

From synthesis to the merged GDS took 3 hours 42 minutes, 03:51 to 07:33, after 12 minutes of the partition's views. The floorplan's timing repair took 64 s, against 2,051 s in T6. In T6 it ended at -237.8 ps at ``scan_out[7]``. With the stitch's gate and port buffer now inside the partition's views, that path no longer reaches the floorplan's repair. The detailed route took longer than T6's (1 h 59 min), because P9's sign-off ran its checks on the other cores:

.. list-table::
   :header-rows: 1

   * - router iteration
     - time
     - violations after it
   * - 0
     - 28 min 51 s
     - 11,316
   * - 1
     - 58 min 0 s
     - 1,760
   * - 2
     - 45 min 53 s
     - 1,534
   * - 3
     - 21 min 58 s
     - 74
   * - 4
     - 4 min 31 s
     - 11
   * - 5
     - 20 s
     - 11
   * - 6
     - 11 min 4 s
     - 0

The antenna check found no violation.

Global route and finish
-----------------------

The slew repair after global routing read 160 slew misses on the global routes, 44 after the flow's ``repair_design`` and none after 18 stronger drivers and 4 buffers of its own::

    post_grt_repair: slew misses on the global routes: 160 before, 44 after repair_design, 0 after 18 stronger drivers and 4 buffers of their own

The flow's final report, on its own extraction and the flow's constraints, reads no hold, slew or capacitance violation, and setup at -60.12 ps (TNS -2,276 ps). The worst setup paths start at the ``scan_en`` port and end at scan-enable pins through the buffer tree of every scan flop. The flow's constraints leave ``scan_en`` free, so that the flow repairs every mode at once. Every mode that sign-off times holds ``scan_en`` constant (Specification, Modes), so these paths are not timed there.

ECO
---

``make top-eco-once`` took 13 min 41 s: sign-off's extraction, the skew ECO, the threshold-voltage ECO, then the flow's final report and GDS. The skew was already within the target at both corners, so the skew ECO made no swap::

    eco_skew: 5788 clock sinks, 1527 cells on the clock network
    eco_skew: before the swaps: slow 45.3 ps (329.5 to 374.8 ps), fast 37.6 ps (184.4 to 222.0 ps), setup WNS -60.12 ps, hold WNS 7.42 ps
    eco_skew: after 0 swaps: slow 45.3 ps (329.5 to 374.8 ps), fast 37.6 ps (184.4 to 222.0 ps) against a target of 55 ps at each corner, ...

T6 had 78.8 ps at SS. The threshold-voltage ECO made 24 swaps, 14 for setup and 12 for hold, and took the flow's setup WNS from -60.12 ps to -55.06 ps (TNS from -2,276 ps to -55 ps), which it left at the partition's ``scan_en`` pin (``eco_vt: max at u_ecc/scan_en stays -55.06 ps``), and hold to +8.03 ps. ``make measure`` then passes at the top: skew 45.3 ps at SS and 37.6 ps at FF, utilization 48.7% of the core and SLVT 13.9% of cells.

Sign-off
--------

``signoff run signoff/iecc.toml --record`` ran on the result after P9's whole run had passed. Its first start failed only the electrical and slack checks, each on its own pending row (``nothing fails under the pending row iecc:slack: remove the row``), with every item passed. That run was stopped, the rows of electrical, slack and levels were removed, and the run was started again. It took 51 min::

    PASS  electrical   19 of 19 items passed, 168 s
    PASS  slack        45 of 45 items passed, 177 s
    PASS  ir           3 of 3 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 2715 s
    PASS  drc          3 of 3 items passed, 3071 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS iecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7 after its ECO
     - limit
   * - setup slack at SS (ps)
     - +138.5
     - +141.0
     - not negative
   * - hold slack (ps)
     - -15.0 at SS at ``scan_in[4]``
     - +6.7 at FF
     - not negative
   * - slew and capacitance misses
     - 160 slew pins at SS
     - none
     - none
   * - static IR drop, workload, VDD, VDD_ECC and VSS (estimate)
     - 0.26%, 0.56%, 0.31%
     - 0.28%, 0.56%, 0.31%
     - 1.2%
   * - clock skew at SS (ps)
     - 78.8
     - 45.3
     - 62.5
   * - DRC, beyond the stock blocks' rules
     - 0
     - 0
     - 0
   * - power on the workload, with the partition (mW, estimate)
     - not read
     - 83.1, of it 78.8 in the partition
     - none

The figures are in ``runs/signoff.csv``. The slack in every mode rests on the partition's timing views, as sign-off notes, and on the macros' typical-only views, so paths through a macro are estimates.

Project checks
--------------

On P9 and T7 after their ECOs:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``make measure``
     - passes at both levels: skew 55.6 ps and 54.0 ps in the partition, 45.3 ps and 37.6 ps at the top (SS and FF); utilization 48.9% and 48.7%; SLVT 12.8% and 13.9% of cells
     - 722 s
   * - ``make xprop-netlist``
     - ``XPROP PASS switch_off: 11 of 11 checks passed``
     - 536 s
   * - ``make flat-timing``
     - fails: setup -1.75 ps at SS in ``ecc_on`` and ``ecc_off`` over 7 endpoints inside the partition (``u_ch1/u_pcache/s5_resident[20]`` to ``u_ch1/req_ready``); hold met in every mode (+1.0 ps at FF at ``scan_in[25]``); the same with sign-off's parasitics of both levels
     - 623 s
   * - ``make scan-flush``
     - ``scan_flush: PASS iecc, 30 chains flushed``, and every one of 1,076 clock gates passed the clock in each of 1,983 shift cycles
     - 2,041 s
   * - ``make bist-netlist``
     - ``bist: PASS iecc, every macro passes and each faulty macro is reported``, in the good run and in each of ten runs with one faulty macro
     - 1,106 s

The partition's own run has +1.3 ps on its worst setup path, so flat timing reads about 3 ps more on paths inside the partition. Neither uncertainty nor extraction differs, since both runs use the same mode SDCs and the flat run gives the same figure on sign-off's parasitics. The partition's run drives its clock port from a ``BUFx2`` as the sign-off configuration states, while the flat run has the top's tree there, and that difference was not traced further. The miss stands in ``signoff/pending`` (row ``flat_timing``).

Hand-off
--------

``make handoff -j3 HANDOFF_PARTITION_RUN=P9 HANDOFF_TOP_RUN=T7`` wrote the views of both levels from the final databases in 28 minutes, beside the top's sign-off. ``make handoff-check`` then passed::

    read_back: RESULT iecc shift fast PASS (43 s)
    read_back: PASS, 15 sessions read the views back
    power_intent: 1249 clamps checked
    power_intent: result PASS

The manifest names commit 2447aff with a dirty tree, because ``runs/signoff.csv`` and the documents of this record were not yet committed when it was written. ``make handoff-bad`` did not run on these views.

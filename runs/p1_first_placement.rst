First placement
===============

Run P1 took both levels through detailed placement with the full RTL, ``PAIRQ_DEPTH`` 16, scan flops swapped in after the floorplan and the partition's views written from its placed database. The RTL was the working copy of the channel that preceded the commit that added the ECC channel, so its figures describe that version. The channel's cycle-2 decision was the same in both.

.. image:: pictures/p1_iecc_ecc_place.png
   :width: 600

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - flops
     - cells placed
   * - ``iecc_ecc``
     - 141,497 (about 13,000 buffers and 10,500 inverters)
     - 23,692, and 178 clock gates
     - 127,980, SLVT 13.2%
   * - ``iecc``
     - 22,615
     - 5,788
     - 23,248, SLVT 16.3%

The plan expected 40,000 and 10,000 cells. The partition is over the 120,000 cells that sign-off allows for its planned 80,000, buffers and ties aside. The die was sized from this inventory by ``scripts/floorplan_size.py`` at 52% utilization and 2:1, which gave a die of 362.88 x 183.6 um and an always-on strip of 20.25 um, because the shell does not fit in 15 um.

Timing
------

The partition misses setup by 675 ps at SS. Every failing endpoint starts at the flush walk's index in the parity cache::

    Startpoint: u_ch1/u_pcache/clean_index[2]$_SDFFE_PP0P_
    Endpoint: u_ch1/req_ready$_SDFF_PN0_
    wns max -675.36
    tns max -2309282.50
    clk period_min = 1925.36 fmax = 519.38

The path runs through a 256-to-1 pick of the dirty and valid bits, out into the channel's cycle-2 logic and back into the parity cache, and from there into the enables of every stage, the pairing queue inserts and ``req_ready``. With those paths set aside, the dirty-bit pick and the line-buffer state feed the same decision at -588 and -470 ps. The cause is structural: the cycle-2 decision is combinational from cache and queue state and drives every stage enable in the same cycle. The fix is to decide cycle 2 from registered state, which the RTL takes up next. The top level meets setup with +11 ps and hold with +13.9 ps, and ``pwr_iso_en`` is timed into the isolation-enable register in both functional modes with 458 ps of slack.

Power grid
----------

The early IR estimate is vectorless (inputs toggle in half the cycles, macros at 4.8 and 1.6 mW) and rests on the typical SRAM views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - net
     - first grid
     - final grid
     - share
   * - ``iecc_ecc``
     - VDD_ECC, VSS
     - 1.04%, 1.17% (stand-in partition)
     - 0.42%, 0.48%
     - 0.6%
   * - ``iecc``
     - VDD, VDD_ECC, VSS
     - 2.27%, 2.72% (worst two)
     - 1.10%, 1.36%, 1.67%
     - 1.8%

The partition passed once its grid was made denser (M5 straps 0.216 um wide, M6 at a 2.16 um pitch, M7 at 5.4 um). The top passed after five M9 straps were placed under each bump and an M9 mesh over the partition.

Checks
------

The flow gate after global placement found 8,466 unconnected supply pins on new buffers, fixed by a ``global_connect`` in the hook, and passes now. The floorplan check passes every rule at both levels except the scan chain length: the partition's 22,190 scan flops in its 12 chains make 1,849 a chain against a limit of 1,500. ``signoff run --early`` passed lock, placement, exceptions, constrained and sdc at both levels.

Not run: clock tree, routing, hold with propagated clocks, and the floorplan repair beyond the worst 5% of endpoints, which was stopped at -369 ps after 633 s because it was not converging over the full set.

Partition on the frozen RTL
===========================

Run P5 takes the partition from synthesis through the clock tree and global routing, and into detailed routing, with the frozen RTL (commit 9896b8c) and the flow of commits 1479051 to fbe9f77, on eight threads (``make partition-finish NUM_CORES=8``). It was built twice with the same inputs, on two build machines, and both builds gave the same figures to the last digit up to global routing (WNS -20.55 ps after detailed placement, 1,378,098 um of wire after global routing, 1,115 hold buffers); the first build's machine was replaced during its detailed routing. The figures below are the second build's.

.. image:: pictures/p5_iecc_ecc_grt.png
   :width: 600

The picture shows the database after global routing: the macros in facing pairs on the south edge of each half, the logic of each channel above them, and the signal pins along the north edge.

.. list-table:: Partition figures of run P5
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 112,607 (24,976 um2 with the macros, a quarter of it sequential)
   * - setup WNS and TNS at SS after detailed placement
     - -20.55 ps and -125.6 ps
   * - utilization after detailed placement
     - 48.4% of the core (37.2% by standard cells)
   * - clock gates after the split
     - 288 gates and 524 copies, at most 32 registers each
   * - clock arrival at SS after the tree, registers' mean
     - 437.9 ps
   * - SRAM clock pins after hanging, arrival at SS
     - 420.8 ps to 491.4 ps (``scripts/post_cts.tcl``)
   * - setup skew at SS (``report_clock_skew``, to a gate's clock pin)
     - 251.1 ps after the tree, 261.3 ps after global routing
   * - setup and hold WNS after the clock-tree stage's repair (hold margin 20 ps)
     - +0.11 ps and -27.2 ps (914 hold buffers; RSZ-0064, the rest on scan inputs)
   * - global-route overflow
     - 0 on every layer, 30.9% of the resources used
   * - wire length after global routing
     - 1,378,098 um
   * - hold repair at global routing
     - 1,360 endpoints, 1,115 buffers, +20.0 ps at the repair's end
   * - setup WNS and TNS at SS after global routing and its repair
     - -19.84 ps and -65.7 ps
   * - hold WNS after global routing, in the stage's report
     - -10.17 ps, at the data input of ``u_ch0/u_pcache/u_data_hi/u_macro`` (50 ps library hold); one endpoint
   * - cells and utilization after global routing
     - 146,850 instances with taps, 54.8% of the core (45.0% by standard cells)
   * - stage times
     - synthesis 4 min, floorplan 3 min, placement 17 min, clock tree 40 min, global route 52 min

What the tools printed at the end of each stage::

    detailed place   wns max -20.55   tns max -125.62
    clock tree       worst slack max 0.11   worst slack min -27.22
                     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
                     [INFO RSZ-0032] Inserted 914 hold buffers.
    global route     Total  6262492  1935365  30.90%  0 / 0 / 0
                     [INFO GRT-0018] Total wirelength: 1378098 um
                     [INFO RSZ-0046] Found 1360 endpoints with hold violations.
                     final |  0 |  1115 |  0 |  +0.6% |  20.002 |  0.000 | u_ch0/u_pcache/buffer_line_q[28]$_DFF_P_/SI
                     [INFO RSZ-0032] Inserted 1115 hold buffers.
                     worst slack max -19.84

The hold miss after global routing is on the clock side: ``u_data_hi``'s clock pin went one level up the tree (``clknet_5_2__leaf_clk_regs``) to be nearer the registers' mean arrival, and the wire from that buffer to the pin adds 76 ps and a 172 ps slew, so the SRAM's clock arrives late against its own data inputs. With no overflow and setup within 20 ps, the database met the condition for detailed routing.

Detailed routing was still running when this record was written. Its first iteration took 71 minutes beside the top's routing and ended at 68,936 violations, most of them end-of-line keep-outs, spacing and shorts on M2 and M3, at 37 GB of memory (the first build's routing of the same database reached 46 GB)::

    [INFO DRT-0199]   Number of violations = 68936.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      162      0   1406      0   9376      0   1090      0    745      0     94      0     10
    Short                0      2   5217    242   1809    159    898    141    686     36    287      7     39
    eolKeepOut           0      0  15195      0   3551      0   2720      0    279      0     27      0      9
    [INFO DRT-0267] cpu time = 08:45:32, elapsed time = 01:11:32, memory = 37186.84 (MB), peak = 39347.67 (MB)

The second iteration (DRT's iteration 1) ended at 14,436 violations after about an hour and three quarters, and the third had begun when this record was written. At this rate the partition's detailed routing takes three to four hours on eight threads, against the notes' 50 minutes for a flat 59,000 cells; why the first iteration leaves so many violations on M2 and M3 was not looked into.

CI run on the final commit
==========================

Run P2 is ``.ci/run`` on a clean clone of the commit that sets ``PAIRQ_DEPTH`` to 12 and lists the open items, with an empty HOME and eight threads. It took 36 min 47 s. It made the partition's detailed placement with the reworked channel, in which the cycle-2 decision no longer waits on the merge start, the free counts are registers and the cycle-4 valid and dirty pick is made in cycle 3.

.. image:: pictures/p2_iecc_ecc_place.png
   :width: 600

What CI printed, in order::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 237 s
    check_flow: PASS
    PASS  exceptions   3 of 3 items passed, 132 s      (iecc_ecc --early, 3_3_place_gp)
    PASS  constrained  19 of 19 items passed, 132 s
    PASS  sdc          20 of 20 items passed, 134 s
    PASS  constrained  26 of 26 items passed, 38 s      (iecc --early, synthesized netlist)
    PASS  sdc          29 of 29 items passed, 41 s
    check_floorplan: PASS

The lock item reads N/A in a clone that has no lock folder beside it, and passes in the working checkout. The mutation check caught 28 of 30 mutants over all modules and 17 of 20 in control logic.

.. list-table:: Partition, P1 against P2
   :header-rows: 1

   * - figure
     - P1 (depth 16, first channel)
     - P2 (depth 12, reworked channel)
   * - cells at synthesis
     - 141,497
     - 110,316
   * - flops
     - 23,692
     - 22,160
   * - WNS at SS, global placement
     - -667 ps
     - -13.8 ps
   * - WNS at SS, detailed placement
     - -675 ps
     - -32.0 ps
   * - TNS at SS, detailed placement
     - -2,309 ns
     - -1.73 ns
   * - placer overflow
     - 2.05% of tiles
     - 1.77% of tiles
   * - utilization of the core
     - 51.3%
     - 48.1%

The worst path now runs from the remap's parity column register into a dependency bit of the pairing queue::

    Startpoint: u_ch0/u_remap/parity_col[3]$_DFFE_PP_
    Endpoint: u_ch0/u_pairq/depend_q[1][28]$_SDFFCE_PP0P_
    worst slack max -32.03
    tns max -1727.92

That is within the target of -62 ps. The channel's own estimate left -223 ps on the ``rd_tag`` return path, and the flow's floorplan and placement repair closed that gap. The utilization fell below 52% because the die was drawn from P1 and the partition lost 31,000 cells since. Redrawing the outline from P2 is the next floorplan step, together with placing the top level on the new partition views, which this run did not do. The early IR estimate was not run again on P2, so the P1 figures stand for the grid.

Partition grid trials on one placement
======================================

Run G1 asks whether the partition's power grid could be made sparser, because the grid is one candidate cause of the partition's slow detailed routing (runs P5 and P7). Each via stack from the M2 cell rails up to an M5 strap is a V2, an M3 pad, a V3, an M4 pad and a V4, 0.216 um wide, and the stacks stand at every crossing of a rail with a strap of its net. In the partition that is 76,179 stacks, against about 30,000 for a grid at the kit's own 5.4 um pitch.

Each trial takes run P6's detailed placement (``3_place.odb``), removes its grid, builds a trial grid on it with pdngen and runs the early IR estimate, with the same vectorless power (every input toggling in half the cycles), the same macro power and the same 1,914 source points a net as ``make ir-partition``. The command is ``make ir-partition IR_GRID=FILE IR_PARTITION_DIR=DIR NUM_CORES=1``, and the trial grids are in ``scripts/grid_trials``. The figures are estimates, since the activity is assumed and the SRAM views are typical only.

.. list-table:: Trial grids on run P6's placement (limit 0.6%)
   :header-rows: 1

   * - grid
     - via stacks from M2
     - VDD_ECC drop
     - VSS drop
   * - the partition's own: M5 straps 0.216 um wide at a 2.16 um pitch (control, rebuilt on the placement)
     - 76,179
     - 0.447%
     - 0.540%
   * - M5 at a 4.32 um pitch
     - 38,384
     - 0.850%
     - 1.039%
   * - M5 at a 5.4 um pitch
     - 30,460
     - 1.034%
     - 1.223%
   * - M5 straps 0.12 um wide at a 2.16 um pitch
     - 76,179
     - 0.630%
     - 0.738%

The control equals run P5's estimate to the last digit, so removing and rebuilding the grid on a placed database gives the same result as the floorplan's grid.

Every trial that takes stacks or cut area away from the M5 straps breaks the 0.6% limit. The worst drop is in the same place in every trial: on M1 among the cells of ``u_ch0/u_encode`` around x = 130 um, y = 104 um (3.78 mV on VSS with the partition's grid, 8.56 mV at the 5.4 um pitch). It is a local hot spot of the encoder's XOR trees under the assumed activity, not a drop spread over the partition.

What follows from this, not yet tried: a grid at a sparser pitch over most of the partition, with the 2.16 um straps kept only over the columns that hold the encoders and decoders, would cut the stacks without moving the hot spot's drop. It needs the hot spots' columns fixed before placement, and sign-off's drop on the simulated workload, which is not yet known, to confirm where the hot spots are. Whether fewer stacks make detailed routing faster has not been measured; these trials judge the drop only.

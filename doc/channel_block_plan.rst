Channel block plan
==================

In this plan each ECC channel is built as a hardened block of its own, the level ``ecc_chan`` (module ``ecc_channel``). The block is built once and placed twice in the partition ``iecc_ecc``, as ``u_ch0`` in the west half as drawn (R0) and as ``u_ch1`` in the east half mirrored about the vertical axis (MY). The partition keeps the memory BIST, its reset register, the wiring between its pins and the two blocks, and a power grid on M7 alone. The top level ``iecc`` keeps its scripts and is built again on the partition's new views and pin order. The design then has three levels, which changes the architecture of Specification (Levels and power domains), so this plan is reviewed like the first one before any of it is built.

The reason is routing time. The partition cannot be routed in detail within a working session of eight hours on the build machine (15 cores, 47 GB), and no run has ended its whole detailed route.

.. list-table:: First detailed-routing iteration of the partition
   :header-rows: 1

   * - run
     - grid and global-route adjustments
     - threads
     - time
     - violations after it
     - peak memory
   * - P7
     - M5 straps 0.216 um at 2.16 um, 0.25 on every layer
     - 12
     - 1 h 41 min (1.5 to 2 h over its starts)
     - 68,936, nine in ten on M2 and M3
     - 46.0 GB
   * - R1
     - P7's grid, M2 0.6 and M3 0.5
     - 8
     - 1 h 53 min
     - 53,598
     - 46.9 GB
   * - P8
     - M5 straps 0.12 um at 3.24 um, R1's adjustments, outline from measured area
     - 12
     - 57 min
     - 43,333
     - 46.2 GB

P8's first iteration left 43,333 violations, 37% fewer than P7's, in 57 minutes against 1 hour 41 minutes, and the router peaked at 46.2 GB of the machine's 47 GB. Its global route had no overflow, setup was +0.04 ps at SS and hold was met after the repairs, and synthesis to global route took 2 hours. P8 shows that the grid and the adjustments lower the violations, but not yet that the whole route fits a session.

A block of one channel holds half the partition's cells and all of one channel's congestion, so each routing iteration has about half the work. Both copies share one layout, so the block is routed once, and the partition then routes only the short wires between its pins and the blocks. The block does not lower the density of violations, because its logic, its utilization and its grid are those of the partition's halves. Every figure below for the new level is an estimate scaled from runs P7 and P8. No flow, timing or IR run was made for this plan.

Levels
------

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - supply
     - contents
     - cells at synthesis
   * - ``iecc`` (top)
     - ``iecc``
     - one beside each channel controller
     - VDD
     - the always-on shell, as in Specification (Always-on shell)
     - 22,615 (run P1)
   * - ``iecc_ecc`` (partition)
     - ``iecc_ecc``
     - ``u_ecc``
     - VDD_ECC
     - the memory BIST, the reset register, the glue, the two blocks and the M7 grid
     - 269 of its own (run P8)
   * - ``ecc_chan`` (block)
     - ``ecc_channel``
     - ``u_ecc/u_ch0`` (R0), ``u_ecc/u_ch1`` (MY)
     - VDD_ECC
     - one ECC channel with its five macros
     - about 56,600

The block's cell count is half of P8's 113,416 cells at synthesis, less the partition's own 269 (242 in ``ecc_mbist`` and 27 in ``iecc_ecc``). The power domains do not change. Both blocks are inside the ECC domain, on VDD_ECC, and the UPF stays as it is.

What stays in the partition
---------------------------

The partition keeps every part that serves both channels, and its ports keep their names. It holds these parts:

- the memory BIST ``ecc_mbist`` (41 registers), which drives one test bus to both blocks and takes their ten fail flags
- the reset register ``rst_n_q``, which drives both blocks' ``rst_n``
- the fan-out of ``ctl_flush`` and ``scan_en``, and the wiring of ``ctl_clean``, ``ctl_idle``, ``ctl_work`` and the scan outputs to its pins
- the head of scan chain 0, which holds the partition's 42 registers
- the delay buffers that balance its own registers to the blocks' (Clock)
- the M7 power grid over the whole die, and the M1 to M6 grid of its middle column

These parts stand in a middle column, 10.728 um wide, between the two blocks and under the middle of the north edge, where the partition's clock, reset, control and scan pins already stand. ``ecc_mbist`` is placed at the north end of the column.

Block ports and pins
--------------------

.. list-table:: Ports of ``ecc_chan``
   :header-rows: 1

   * - group
     - signals
     - pins
     - edge and layer
     - connects to
   * - fabric request
     - ``req_valid``, ``req_ready`` (out), ``req_write``, ``req_addr[33:5]``, ``req_tag``, ``req_data``, ``req_mask``
     - 328
     - north, M5
     - ``fabN_req_*``
   * - fabric response
     - ``rsp_valid``, ``rsp_ready`` (in), ``rsp_tag``, ``rsp_data``, ``rsp_err``
     - 274
     - north, M5
     - ``fabN_rsp_*``
   * - controller command
     - ``cmd_valid``, ``cmd_ready`` (in), ``cmd_write``, ``cmd_row``, ``cmd_col``, ``cmd_tag``
     - 41
     - north, M5
     - ``mcN_cmd_*``
   * - controller write data
     - ``wd_valid``, ``wd_ready`` (in), ``wd_data``, ``wd_mask``
     - 290
     - north, M5
     - ``mcN_wd_*``
   * - controller read data
     - ``rd_valid``, ``rd_ready`` (out), ``rd_data``, ``rd_tag``
     - 266
     - north, M5
     - ``mcN_rd_*``
   * - control
     - ``flush`` (in), ``clean``, ``idle``, ``work`` (out)
     - 4
     - inner, M4
     - ``ctl_flush``, ``ctl_clean[N]``, ``ctl_idle[N]``, ``ctl_work[N]``
   * - memory test bus
     - ``bist_en``, ``bist_clear``, ``bist_write``, ``bist_read``, ``bist_addr[7:0]``, ``bist_data``, ``bist_expect`` (in), ``bist_fail[4:0]`` (out)
     - 19
     - inner, M4
     - ``ecc_mbist``
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - inner, M4
     - the partition's clock tree, ``rst_n_q``
   * - scan
     - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 25
     - inner, M4
     - the partition's scan pins (Scan)

The block has 1,249 pins, of which 1,199 are bus pins. The inner edge is the one that faces the middle column, east in the block's own frame. The mirror turns it west in ``u_ch1``, so the same edge of one layout faces the middle column in both copies. Its 50 pins stand at the north end of that edge, four M4 tracks apart (0.192 um, about 9.6 um in all), with ``clk`` nearest the corner and two free tracks on each side of it.

``ecc_channel`` has no scan ports today, and the partition instantiates it with ``PAIRQ_DEPTH`` passed down. The sign-off command asks for a hardened block's scan ports to be declared in its RTL, so that its LEF and RTL agree, and for the block to be instantiated with no parameter override (``signoff help closing`` and ``levels``). The plan therefore needs two changes to frozen RTL, both at the ports and neither in the logic. ``ecc_channel`` gains ``scan_in[11:0]`` and ``scan_out[11:0]``, with ``scan_out`` tied to 0 as ``iecc_ecc`` ties its own today. ``iecc_ecc`` connects them to its scan ports and drops the override, leaving the default depth of 12. Specification (RTL freeze) requires a reason from a report for such a change, and runs P7, R1 and P8 give it. The equivalence checks of both levels show that the logic is unchanged.

Pin positions
~~~~~~~~~~~~~

The bus pins of each block stand under the partition pins they connect to, at the same x and on the same layer, so each connection is a straight M5 wire of about 1.45 um across the gap above the block. The partition's bus pins keep their slots from ``flow/pin_order.txt`` (channel 1's order is channel 0's reversed) and their x, 1.0 um plus 0.14675 um a slot. Channel 0's bus pins run from x = 1.0 um to 177.69 um in the partition. The middle section of the pin order, 84 slots from x = 177.83 um to 190.01 um, is reordered so that ``clk`` stands at its centre (about x = 183.9 um), with each channel's control, test and scan pins on that channel's side. Today ``clk`` is its second slot, above ``u_ch0``'s inner corner, which would give the two block clock pins unequal wires. The top's middle pins move with it.

A mirrored copy lands on the partition's tracks on one vertical layer at most, because the kit's track offsets differ from layer to layer. A block pin at ``x`` in the block's frame stands at ``A0 + x`` in ``u_ch0`` and at ``A1 + W - x`` in ``u_ch1``, where ``A0`` and ``A1`` are the two instances' west edges and ``W`` the block's width. Both are on a track of offset ``o`` and pitch ``p`` when ``A0`` is a multiple of ``p`` and ``A0 + A1 + W`` equals ``2o`` modulo ``p``. With the instances placed symmetrically, that sum is the partition's width, 367.848 um, which is 0.024 um modulo 0.048 um and so meets the condition for M5 (offset 0.012 um). It misses for M3 (0 against 0.018) and M7 (0.040 against 0.032), and no one sum meets two of the three layers. Every bus pin of the block is therefore on M5, and the partition's channel pins move from M3, M5 and M7 to M5 alone. At the partition's slot pitch that is about one pin every three M5 tracks (0.144 or 0.192 um apart). The top's pins keep their layers, since shell logic stands between each top pin and its partition pin.

The partition's pin script places channel 0's pins on M5 at their slots' x, and channel 1's as their mirror images (``367.848 - x``), not by snapping each one separately, so both copies match exactly. The inner-edge pins are on M4, whose tracks run along x and are not moved by the mirror. Both instances stand at y = 0.576 um, a multiple of the M4 pitch.

Outline and macros
------------------

.. list-table:: Outline of ``ecc_chan`` (estimate)
   :header-rows: 1

   * - item
     - value
   * - standard cells after global routing
     - about 9,360 um2, half of P8's 18,751 um2 less the BIST and glue
   * - macros
     - 4,950 um2 (two 256x128, one 256x32, one 64x256, one register file)
   * - core needed at 52%
     - 27,530 um2
   * - width
     - at least 177.2 um, so that channel 0's last bus pin stands over the block
   * - die
     - 177.984 um by 159.84 um (28,449 um2), a whole number of sites and rows
   * - core
     - 175.824 um by 157.68 um (27,724 um2), inset 1.08 um, 51.6% used

.. list-table:: Placement in the partition
   :header-rows: 1

   * - item
     - value
   * - partition die
     - 367.848 um by 162.27 um, unchanged, so the top's floorplan and die-area goal stand
   * - partition core inset
     - 0.576 um, from 1.08 um, so that the block's west edge can stand on a 0.576 um step west of the first slot's pin
   * - ``u_ch0``
     - R0 at (0.576, 0.576) um
   * - ``u_ch1``
     - MY at (189.288, 0.576) um, so that ``A0 + A1 + W`` is 367.848 um
   * - middle column
     - x = 178.56 um to 189.288 um
   * - gap above the blocks
     - 1.854 um, from the blocks' top at y = 160.416 um to the die edge
   * - flat utilization of the partition
     - about 48.6%, against P8's 48.9%

The outermost middle pins stand up to 0.73 um over a block's inner corner. The partition routes them into the middle column inside the gap above the block.

The five macros stand on the block's south edge as channel 0's do today (Specification, Regions). From the outer edge inwards these are the two 256x128 macros facing each other across a 15 um line-update channel, the 256x32 facing the 64x256 across a 14 um lookup channel, and the register file beside the 64x256. The row is flush with the block core's west and south edges, about 116 um wide and 84 um tall. The block's macro script is channel 0's half of ``scripts/place_macros.tcl``. The mirror gives ``u_ch1`` today's channel 1 arrangement. The sign-off command's closing notes for ASAP7 report that mirrored copies placed with ``place_macro`` stay on track.

Power grid
----------

Over the blocks, each level draws its grid on its own layers, so no strap of one level lands on a wire of another.

.. list-table:: Grid by level
   :header-rows: 1

   * - layers
     - level
     - straps
     - role
   * - M1, M2
     - block, and the partition's middle column
     - 0.018 um rails at 0.54 um
     - cell rails
   * - M5
     - block, and the middle column
     - 0.12 um at 3.24 um, over the macros too
     - takes the macros' M4 pins
   * - M6
     - block, and the middle column
     - 0.16 um at 3.24 um
     - the block's supply pins
   * - M7
     - partition
     - 0.544 um, VDD_ECC and VSS alternating every 2.7 um, symmetric about the die's centre line
     - the partition's supply pins, joined to the blocks' M6 pins at every crossing
   * - M8, M9
     - top
     - as today
     - from the bumps to the partition's M7

Together these are the grid of run G2 with only the M7 straps rearranged, so the flat drop should be close to G2's and P8's estimates. The block routes signals on M2 to M6 and leaves M7 free for the partition's straps. The block's M6 pins run along x, so the mirror does not move them. The partition joins its M7 straps to them with V6 arrays (``-cut_pitch {0.34 0.08}``) in a macro grid of the two instances, as it joins the SRAMs' M4 pins today. VDD_ECC straps stand at x = 3.024 um plus multiples of 5.4 um and VSS straps 2.7 um east of them, an arrangement that the mirror about x = 183.924 um maps onto itself net for net. Both copies then see their feed points at the same block coordinates, and one sources file serves the block's sign-off.

.. list-table:: Static drop shares at the workload's power
   :header-rows: 1

   * - level
     - share
     - carried by
     - derivation
   * - top
     - 1.2%
     - M8 and M9
     - unchanged
   * - partition
     - 0.1%
     - M7 and its V6 cuts
     - Current enters at the top's M8 crossings, 5.4 um apart each way, and meets a block strap of its net within 1.7 um, so the partition's own drop is a few hundredths of a percent (estimate).
   * - block
     - 1.1%
     - M1 to M6
     - the rest of the partition's present 1.2%, because the drops of the three levels add

The share is thin for the block. P8's early estimate for the whole partition grid is 1.302% on VDD_ECC and 1.206% on VSS. The first pass's sign-off drop on the workload was 0.86 and 0.68 times its early estimate, which puts P8 near 1.1% on VDD_ECC. The early IR estimate of the block's first placement decides the grid. If the block misses 1.1%, its M5 straps are made denser over the encoder's columns alone, where runs G1 and G2 found the peak, because a denser grid everywhere brings back the via stacks that blocked M3 in P7.

Clock
-----

The block builds its own tree from its ``clk`` pin, with the SRAMs' clock pins hung on the register tree after it, as the partition does now (``scripts/pre_cts.tcl``, ``scripts/post_cts.tcl``). Its insertion delay is the mean of the earliest and latest clock path in its slow view.

The partition's tree is short. It reaches the two block clock pins, each about 7 um from the partition's ``clk`` pin at the centre of the edge and equally far by the mirror, and its own 42 registers. ``scripts/post_cts.tcl`` already handles a hardened block. It leaves the block pins at the root, because the blocks' insertion is longer than the partition's tree, and delays the partition's own registers with BUFx12 buffers at the root until their mean arrival is within half a buffer step of the blocks' registers. The second block then needs no buffers. Both block pins stay on the same net, and the partition's tree stage fails if their arrivals differ by more than 5 ps at SS.

The partition's slow view then gives an insertion delay set by its 42 registers, which are balanced to the blocks' registers, and the top balances to it as today.

.. list-table:: Clock arrival at SS (estimate)
   :header-rows: 1

   * - item
     - value
     - basis
   * - partition registers today
     - mean 385 ps (334 to 464 ps), 226 ps at FF
     - ``make measure`` on run P7's final database
   * - block registers
     - 330 to 360 ps
     - half the registers over half the area, about one buffer level fewer
   * - partition tree to the block pins
     - 15 to 25 ps
     - about 7 um and one buffer
   * - delay buffers for the partition's registers
     - 20 to 25 BUFx12 steps of about 14 ps
     - within the script's limit of 40
   * - the partition's insertion as the top sees it
     - 345 to 385 ps
     - no longer than today's

Each level keeps the skew limit of Specification (Clocking), 62.5 ps among its own registers.

Port budgets
------------

Every delay counts from the mean clock arrival at the block's registers, in ``ecc_on`` for the functional ports and in ``shift`` for the scan ports. The minimum delays are 0, each input is driven by ``BUFx2_ASAP7_75t_R``, and each output drives 4 fF, as at the partition.

.. list-table:: Budgets of ``ecc_chan``
   :header-rows: 1

   * - ports
     - input max
     - output max
     - derivation
   * - ``req_*``, ``rsp_*``, ``cmd_*``, ``wd_*``, ``rd_*``
     - 400 ps
     - 400 ps
     - The shell keeps 390 ps at the partition pin, and the straight M5 wire and the partition's clock balance take 10 ps. The block keeps the 850 ps that the partition has inside today.
   * - ``flush``, ``clean``, ``idle``, ``work``
     - 410 ps
     - 410 ps
     - the shell's 390 ps, and 20 ps for the partition's route of up to 16 um from the middle of the edge, with one buffer
   * - ``rst_n``
     - 150 ps
     - none
     - Launched by ``rst_n_q`` in the middle column, it arrives about 100 ps after the clock at SS (clock-to-output and about 10 um with one buffer, an estimate), which leaves 50 ps to spare.
   * - ``bist_*`` inputs
     - 150 ps
     - none
     - launched by ``ecc_mbist``'s registers, as ``rst_n``
   * - ``bist_fail``
     - none
     - 150 ps
     - into ``ecc_mbist``, which takes the ten flags into registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 620 ps
     - 620 ps
     - the partition's 600 ps, and 20 ps for the route of up to 16 um from the middle of the edge

The block's internal paths keep today's time, because they decide its setup (P7's worst path was inside the parity cache, and P8 met setup by 0.04 ps at global routing). The 10 ps therefore come from the shell. The partition's budgets on ``fab*``, ``mc*`` and ``ctl_*`` fall from 400 ps to 390 ps, and the rest stay. The top met setup by 70.0 ps at SS in run T5, with the partition's Liberty at its pins, so the shell has room for that. At SS the budgets add to the period across the three levels (390 + 10 + 850 = 1,250 ps, with the 30 ps setup uncertainty inside the block's 850).

The bus inputs from the shell carry logic in their first cycle inside the block, so their budgets matter. ``req_addr`` takes the first remap step before stage 1, and ``rd_data`` and ``rd_tag`` take the tracker lookup and the syndrome before cycle 2 (Specification, Request pipeline and Read-return pipeline). The port paths of P8's routed database are read at SS before the block's constraints are written.

Hold at block inputs
--------------------

Every input path of the block is repaired for hold inside the block, never in the partition. The partition has no room for buffers between the pin rows, and its stubs are the same for both copies. The block's flow repairs its inputs at a minimum delay of 0 from its register mean, to the flow's hold margin of 10 ps over the SDC's 8 ps. That margin covers the up to 7 ps that the partition's balancing leaves (half a BUFx12 step) and the 4 to 6 ps by which hold inside a block reads worse in flat timing than alone. The inputs concerned are the bus inputs from the shell's port registers, ``rst_n``, the test bus, and ``scan_in`` in ``shift``, where run T5 missed hold by 46.7 ps at the partition's scan inputs. That miss came from a top built on the partition's tree-stage views. Here every level is built on the final views of the level below (Run order). The SRAM inputs need about 50 ps of hold at every corner and are repaired inside the block as now. Flat timing across the three levels in every mode at SS and FF is the check.

Scan
----

Each block has 12 chains of about 918 flops, stitched by clock group as today (``scripts/scan_stitch.tcl``), with each scan output gated by ``scan_en`` inside the block. The partition stitches only its own 42 registers, at the head of its chain 0.

.. list-table:: Chains
   :header-rows: 1

   * - top chains
     - partition chains
     - path
     - flops (estimate)
   * - 0 to 5
     - none
     - the shell, as today
     - as today
   * - 6
     - 0
     - the partition's 42 registers, then ``u_ch0`` chain 0
     - about 960
   * - 7 to 17
     - 1 to 11
     - ``u_ch0`` chains 1 to 11
     - about 918 each
   * - 18 to 29
     - 12 to 23
     - ``u_ch1`` chains 0 to 11
     - about 918 each

The block's 11,022 scan flops are half of P8's 22,086 less the partition's 42. No chain crosses the domain boundary, and the chains stay within the floorplan check's limit of 1,500 flops.

Views
-----

.. list-table:: Views of ``ecc_chan``, from its final database
   :header-rows: 1

   * - view
     - use
     - written
   * - LEF
     - the partition's floorplan, grid and routing
     - with the slow Liberty
   * - Liberty, ``ecc_channel_slow``, ``_typ``, ``_fast``
     - the partition's flow and its early IR, and the insertion delay that ``scripts/post_cts.tcl`` reads
     - each corner in a session of its own, with ``scan_en`` free, from an SDC without ``set_driving_cell``
   * - Liberty per mode and corner (``ecc_on``, ``shift`` at SS, TT and FF)
     - the hand-off, as for the other levels
     - each in a session of its own
   * - netlist, SPEF per corner, GDS
     - flat timing, the netlist checks and the hand-off
     - from the final database

With several corners loaded in one session, a view gets the slow clock-to-output, which hides hold at the level above. That is why every corner has a session of its own. Integration (Hand-off views) gains the block's netlist, which the chip's integrator needs for the hierarchy, and its GDS stays merged into the partition's.

Sign-off configuration
----------------------

The third level needs a configuration of its own, and its limits file is kept in the lock folder like the others. That file is not yet written, so until it exists the level can be neither signed off nor run with ``--early``. The plan asks for these settings:

.. list-table:: Sign-off settings
   :header-rows: 1

   * - file
     - settings
   * - ``ecc_chan`` limits (lock folder)
     - kind block, kit asap7. Cells 40,000, twice the block's estimate of 20,000 (half of the partition's), so the size check allows 60,000 against about 56,600 at synthesis. Drop 1.1%. The clocks of ``ecc_on`` and ``shift`` as at the partition. Top routing layer M6. Macro power of its five macros (4.8 and 1.6 mW). Die-area goal 28,449 um2.
   * - ``signoff/ecc_chan.toml``
     - ``designs/ecc_chan.json`` with ``ecc_channel`` as top and the top's bench at instance ``dut.u_ecc.u_ch0``. The block's files, its two modes, the port budgets above, the four SRAM masters with the project's models, the scan ports as inserted at layout, and the constant ``wd_mask`` under ``[[allow]]``.
   * - ``signoff/ecc_chan.sources.toml``
     - the crossings of the partition's M7 straps with the block's M6 straps, in block coordinates, written by ``scripts/power_sources.py``
   * - ``signoff/iecc_ecc.toml`` and its limits
     - ``ecc_channel`` as a macro with its LEF, GDS and Liberty. The SRAM masters stay listed, since a memory inside a block needs its entry at both levels. Port budgets of 390 ps on ``fab*``, ``mc*`` and ``ctl_*``, and a drop of 0.1%.

The partition's ``levels`` check passes only when the block's whole run says PASS on the same GDS and RTL, so the block is run whole first, then the partition and then the top.

Cells and routing time
----------------------

.. list-table:: One block against the partition today
   :header-rows: 1

   * - figure
     - partition (run P8)
     - one block (estimate)
   * - cells at synthesis
     - 113,416
     - about 56,600
   * - scan flops
     - 22,086
     - 11,022
   * - instances after global routing, with taps
     - 130,263
     - about 65,000
   * - standard-cell area after global routing
     - 18,751 um2
     - about 9,360 um2
   * - synthesis to global route, 12 threads
     - 2 hours
     - about 1 hour
   * - first detailed-routing iteration, 12 threads
     - 57 min
     - about 30 min
   * - violations after it
     - 43,333
     - about 22,000
   * - peak memory of the first iteration
     - 46.2 GB
     - 20 to 25 GB

The estimates take half of each figure. The detailed router works region by region, and the block holds the same regions as one half of the partition, with the same logic density and the same grid. The middle of P8's die is nearly empty, so the block's slightly higher utilization (51.6% against 48.9%) changes little where the violations are.

The block's whole flow fits a session when its detailed route ends within about six hours, after about one hour of earlier stages and before about half an hour of finishing and views. By the scaling above, that holds if P8's whole route would end within about twelve hours. The first measure is the block's first iteration, whose count and time are set against half of P8's. At about 20 to 25 GB, the block's route leaves room for the top's jobs beside it, where P7 swapped. The partition's own flow routes about 2,500 short nets and its middle column, and should take well under an hour.

Run order
---------

.. list-table:: ``make signoff``
   :header-rows: 1

   * - step
     - command
   * - block to GDS
     - ``make chan-finish``
   * - block views, each corner and mode in a session of its own
     - ``make chan-views``
   * - partition to GDS on the block's final views
     - ``make partition-finish``
   * - partition views
     - ``make views``
   * - top to GDS
     - ``make top-finish``
   * - sign-off of each level, the lowest first
     - ``signoff run`` on ``signoff/ecc_chan.toml``, ``signoff/iecc_ecc.toml``, then ``signoff/iecc.toml``
   * - the project's checks
     - ``make xprop-rtl``, ``xprop-netlist``, ``scan-flush``, ``bist-netlist``, ``measure``, ``flat-timing``, ``checks-bad``

A level is always built on the final views of the level below, never on its tree-stage views. In run T5, a top balanced to the partition's tree-stage views missed hold by 46.7 ps.

Testbench and checks
--------------------

The testbench does not change. It refers to nothing inside ``u_ecc``, and the RTL at its ports behaves as before. The checks change as follows, and each new rule gets a bad input in ``make checks-bad`` that must fail.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - with the block level
   * - gate-level runs (sign-off)
     - The block's gate-level runs put its netlists into both copies. The partition's runs take the blocks as RTL, and the top's take the partition as RTL.
   * - scan flush (``make scan-flush``)
     - It runs on three levels, with the block's 12 chains, the partition's 24 through both blocks and the top's 30. The tracer enters a block through its scan outputs and leaves through its scan inputs, as it does the partition now. The bad input breaks one link inside ``u_ch1``.
   * - BIST on the final netlist (``make bist-netlist``)
     - the top with the partition's and the block's netlists. The bad input puts the stuck bit in a macro of ``u_ch1``, the mirrored copy.
   * - four-state switch-off (``make xprop-netlist``)
     - on the three netlists, with both blocks unknown while isolation is on
   * - flat timing (``make flat-timing``)
     - It covers three levels in sta. The block's netlist and SPEF are read twice, with ``-path u_ecc/u_ch0`` and ``-path u_ecc/u_ch1``, in every mode at SS and FF. It fails when either copy's SPEF is missing.
   * - measurements (``make measure``)
     - the block's utilization, skew, insertion and Vt mix, and at the partition the difference between its registers' mean arrival and the blocks', which must stay within 7 ps
   * - floorplan check
     - the block's outline, its five macros and their orientation, its pin edges and layers, both instances' origins and orientations, and every block bus pin directly under its partition pin
   * - CI
     - The gate after global placement runs on the block, which holds the channel's cells, so CI gets shorter. ``signoff run --early`` runs on all three levels, the partition on its synthesized netlist with the block's views from global placement.

Files that change
-----------------

.. list-table:: Files
   :header-rows: 1

   * - file
     - change
   * - ``rtl/ecc_channel.sv``, ``rtl/iecc_ecc.sv``
     - the scan ports and the instantiation without override (Block ports and pins)
   * - ``flow/ecc_chan/config.mk``, ``designs/ecc_chan.json``
     - new, with the block's settings. R1's layer adjustments move here from the partition.
   * - ``constraints/ecc_chan_*.sdc``
     - new, the flow's SDC, the interfaces and the two modes
   * - ``scripts/pdn_ecc_chan.tcl``, ``scripts/pdn_iecc_ecc.tcl``
     - the block's grid to M6, and the partition's M7 and middle-column grid
   * - ``scripts/place_macros.tcl``, ``scripts/place_pins.tcl``, ``scripts/pin_order.py``
     - one channel's macros, the two instances, and a block column in the pin order
   * - ``flow/floorplan.mk``, ``scripts/floorplan_size.py``
     - the block's outline and the partition's 0.576 um inset
   * - ``Makefile``, ``scripts/signoff_all.sh``, ``flow/handoff.mk``
     - the block's targets, the run order and its views
   * - the scripts and tests of the checks above
     - the third level
   * - Specification, Integration, Design review, the README
     - the sections this plan changes, once it has been reviewed

Risks and open questions
------------------------

- Routing may still not converge in a session. The block halves each iteration's work but keeps the partition's density of violations. If P8's whole route would take much longer than twelve hours, the block alone will not fit. The die-area goal leaves no room for a lower utilization, and a finer split would be a fourth level.
- M7 is no longer a signal layer inside the block. It carried about 6% of P8's global-route demand (119,139 of 1,874,650), which moves onto M5 and M6. The block's first global route shows whether that costs anything.
- Every bus pin of the block is on M5, one every three or four tracks. Pin access at the block's north edge and at the partition's pins from the top is read in the pin-access step of each level's first global route.
- The block's drop share of 1.1% leaves no margin over what P8's grid is expected to give at sign-off (near 1.1% on VDD_ECC). Local straps over the encoders are the first remedy. The partition's 0.1% rests on an estimate and is measured at its first placement. The top's sign-off drop was 0.250% against its 1.2% in run T5, but that figure took the partition's power from its Liberty alone, so it does not yet argue for moving share from the top.
- The shell's budget at the partition pins falls by 10 ps. Run T5's 70.0 ps of setup came from the first pass's views and is confirmed on P8's views before the budgets are set.
- The 42 partition registers are clocked through a chain of 20 or more buffers, while the blocks' registers are clocked through a tree. The two may track differently between SS and FF, which flat timing at FF shows on the test bus, ``rst_n`` and the head of chain 0.
- Two changes to frozen RTL are needed. They need the reason recorded in their commit and equivalence at both levels.
- It is not yet known how the partition's timing view, written with two hardened blocks inside, carries their internal clock latency and arcs, or how sign-off's layout checks treat a mirrored hardened block in LVS. Flat timing and the first partition sign-off run answer both.
- The block's sign-off power is taken from ``u_ch0`` in the workload run. Both channels run at full rate there, so ``u_ch1`` is expected to draw about the same, and the run's power report is read for both before the choice is fixed.

Findings against the plan
-------------------------

Each finding below is worked from the plan's own figures, the run records, the kit's track and row definitions, the pin order and the sign-off command's help. No flow, timing or IR run was made for them. A blocking finding stops the plan as written, a major one breaks a budget or leaves a check that cannot run, and a minor one is a figure or rule that the plan must restate.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 50 37

   * - id
     - severity
     - failing case
     - what the plan must change
   * - F1
     - blocking
     - The plan edits two frozen RTL files, adding 24 scan ports to ``rtl/ecc_channel.sv`` and changing the instances in ``rtl/iecc_ecc.sv``. The reason it cites is the routing time of runs P7, R1 and P8, which comes from the choice of a third level and not from a fault in that RTL. With the override dropped, the partition's ``PAIRQ_DEPTH`` no longer reaches the channels, and ``iecc_ecc #(.PAIRQ_DEPTH(16))`` would build a depth of 12 with no error.
     - Keep the RTL as frozen, or treat the edit as a change to the freeze under Specification (RTL freeze), with its own review, a new freeze commit and every check of both existing levels run again. State what becomes of the partition's parameter, so that an override can never be ignored without an error.
   * - F2
     - blocking
     - The electrical check needs a buffer or pad at every digital port (``signoff help checks``). The plan wires each of the partition's 2,398 bus ports straight to a block pin, and there is no room for buffers above the blocks. The partition's core ends 1.278 um above the blocks (161.694 um against 160.416 um). The 1.0 um macro row halo leaves 0.278 um, and the first row above the halo (161.496 um to 161.766 um) ends outside the core.
     - Show that sign-off takes a block pin as the port's buffer, or leave rows between the blocks and the north edge for about 2,400 port buffers and budget their delay under Port budgets.
   * - F3
     - major
     - The block repairs its inputs to a hold margin of 10 ps, which must cover up to 7 ps of balance error and the 4 to 6 ps that flat timing loses, 11 to 13 ps in all. The bus inputs start at the shell's registers, so the top's balance error adds to the partition's. The balance is set at SS alone while hold is also signed off at FF. The 20 to 25 delay buffers share no clock buffer with the block's tree, so flat timing also loses the common-path credit of the block's trunk. A miss that is left cannot be repaired in the partition (F2).
     - Derive the margin term by term at SS and at FF, with the common-path loss taken from a flat run of the placed block inside the partition, before the margin is fixed.
   * - F4
     - major
     - ``scripts/post_cts.tcl`` balances to the midpoint of the earliest and latest clock path in the block's slow view, not to its register mean. In run P7's final database the registers arrive at 334.3 to 463.8 ps with a mean of 385.5 ps at SS, so the midpoint is 13.6 ps late, about one BUFx12 step. If the SRAM clock pins (up to 499.1 ps) count among the view's paths, it is 31.2 ps late. The 7 ps that the plan gives, and the 7 ps limit for ``make measure``, do not follow. ``scripts/measure_design.py`` reads one database, in which each block is a macro, so it cannot measure the blocks' registers.
     - Balance to a register mean that the block's views carry, or measure the residual in flat timing, and state the limit together with the run that measures it.
   * - F5
     - major
     - The block's share of the drop is 1.1%. The plan's own projection for P8's grid on VDD_ECC is 1.302% times 0.86, which is 1.12% and over the share with no margin. The ratio of 0.86 comes from one run (P7), on the denser grid of run G1 and with the SRAMs' power taken from their Liberty. P8's early estimate already fails the 1.2% that the block and the partition now share.
     - Set the split from an early IR estimate of the placed block at its own sources, or change the block's grid first. Keep the three shares at 2.4% in sum.
   * - F6
     - major
     - Only the block's own flow is fitted to the eight-hour session (1 h, then 6 h of detailed route, then 0.5 h, 7.5 h in all). After it, ``make signoff`` runs the block's views, the partition's flow and views, the top's flow and three whole sign-off runs in series, because each level's levels check needs the whole run of the level below. The partition's whole sign-off run of run P7 alone took 3 hours 7 minutes. The chain therefore runs past the session even when the block meets its target.
     - Give the time of every step of ``make signoff`` against the session, and say which steps can run side by side.
   * - F7
     - major
     - Every P8 figure that the routing estimate rests on reads "see run P8", but the record of run P8 ends before detailed routing. No first-iteration time, count after that iteration or full-route time of P8 exists. The condition that P8's whole route ends within about twelve hours therefore cannot be checked. If P8's route ends within a session, the third level is not needed.
     - Record P8's detailed route first, and derive the block's route time from P8's measured iteration times and counts.
   * - F8
     - major
     - The block's limits are to stand in the lock folder, which the project cannot write, and the plan states that the level can neither be signed off nor run with ``--early`` until they do. The CI row runs ``--early`` on all three levels. CI therefore fails at every landing from the first one that adds the level, or the block's early run is left out without a failure.
     - Settle the block's limits file before the level lands, as ``signoff help levels`` gives for a hardened block, and make CI fail while that file is missing.
   * - F9
     - major
     - CI places only the block. The partition's macro placement (``u_ch1`` MY at 189.288 um), its pins over the block pins and its M7 joins to the blocks' M6 pins are never placed in CI. The floorplan check row lists both instances' origins and orientations and every bus pin under its partition pin, and these checks then have no database to read. CI also stops failing on an illegal macro or an unconnected supply of the partition.
     - Place the partition through global placement in CI on the block's early views, and run the floorplan check on it.
   * - F10
     - major
     - The plan says that the equivalence checks of both levels show the logic unchanged. The sign-off check equiv compares the final netlist with the synthesized one, and rtl compares the netlist with the RTL as it now stands. Neither compares the changed RTL with the frozen RTL, so the cited evidence is never produced.
     - Add a project check that proves the changed modules equal to the frozen ones with the new scan ports held, and show it failing on a bad input.
   * - F11
     - major
     - ``make signoff`` must rebuild every level with its ECOs, and the project repairs slew and hold by ECO on a routed level (``make partition-eco`` and ``make top-eco``). The Run order has no ECO step, and it does not say at which level the ECO runs. An ECO on the block changes both copies, so the block's views and both levels above must be built again after it. The block's sources, written by ``scripts/power_sources.py`` from the partition's grid, are not written again either.
     - Put each level's ECO in the Run order together with the rebuilds that follow it, and write the block's sources from the partition's floorplan inside ``make signoff``.
   * - F12
     - minor
     - Only the block's outline is drawn in whole sites and rows. The partition's new core is 366.696 um wide, or 6,790.67 sites, and 161.118 um tall, or 596.73 rows. Whole sites from x = 0.576 um end at 367.236 um, which is 0.036 um short of the east edge of ``u_ch1`` (367.272 um), although the plan sets that block flush with the core edge.
     - Give the partition's core in whole sites and rows, and show that both blocks stand inside it.
   * - F13
     - minor
     - The floorplan check holds every level to ports on the north edge on M3, M5 or M7 and to ``MAX_ROUTING_LAYER`` M7, and it holds the partition to ten macros and to a utilization with macros counted. The block has 50 M4 pins on its inner edge and routes up to M6. The partition would show two macros and over 96% (56,898 um2 of blocks in a core of 59,081 um2).
     - List the rules of the check that change at each level, each with a bad input that must fail.
   * - F14
     - minor
     - With every partition bus pin on M5, 429 of the 2,398 stand within M5 spacing of the strip's M5 supply straps (pairs at a 2.16 um pitch), against 141 today. A straight M5 wire from the strip cannot reach these pins.
     - Keep the strip's M5 straps clear of the pin columns, or show the top's pin access for these pins before the pin layers are fixed.
   * - F15
     - minor
     - The plan says that the block's route at 20 to 25 GB leaves room for the top's jobs beside it. The top is built on the partition's final views, which wait for the block's final views (Run order), so no top job can run beside the block's route.
     - Drop the claim, or name the jobs that can run beside the route.
   * - F16
     - minor
     - The routing estimate takes P8's density of violations as it is. The block gives up M7, which carried 119,139 of P8's 1,874,650 units of global-route demand (6.4%), and moves that demand onto M5 and M6, where the block's supply pins also stand. Runs R1 and P8 lowered the violations by moving demand upwards.
     - Base the estimate on a global route of the block with M6 as its top layer, not on P8's density.

The plan as written should not proceed, because F1 and F2 stop it at the RTL freeze and at the partition's electrical check, and the routing time that motivates it is not yet measured for run P8 (F7).

After these findings, run P8's first iteration ended with 43,333 violations in 57 minutes at a peak of 46.2 GB, and those figures now stand in the tables above. Its whole-route time is still not measured, so F7 stays open.

Integration
===========

Snoqualmie-IECC is delivered as one hardened block, ``iecc``, that holds the ECC partition ``iecc_ecc`` as a hardened block of its own. You place one instance beside each GDDR6 channel controller, with its long north edge facing the controller. Interface gives the ports and registers, and Specification gives the design.

The partition is signed off by ``signoff`` (``SIGNOFF PASS iecc_ecc``) on run P10 after its ECO. The top, run T9 after its ECO, is not: one pin misses the slew limit (What is not closed). The project's own checks that are still open are listed under What is not closed, with their best figures and the runs that gave them. Run names (P10, T9 and so on) refer to the run records. Figures that rest on the typical-only SRAM views are estimates and are marked so.

Outline
-------

The outline below is the one that ``make floorplan-size`` drew for run P8 from the measured area of runs P5 and T5. The partition of run P8 and the top of run T6 are built on it.

.. list-table:: Outline of the P8 floorplan
   :header-rows: 1

   * - item
     - value
   * - die of ``iecc``
     - 372.168 um by 187.92 um (69,938 um2)
   * - core of ``iecc``
     - x from 2.16 um to 370.008 um, y from 2.16 um to 185.76 um
   * - always-on strip
     - the top 20.25 um of the core, over the full width
   * - die of ``iecc_ecc``
     - 367.848 um by 162.27 um (59,691 um2)
   * - place of ``u_ecc`` in ``iecc``
     - origin at x = 1.728 um, y = 2.16 um

Signals route on M1 to M7 at both levels. M8 and M9 carry only power, and the top's M8 and M9 mesh covers the whole die.

Pins
----

Every signal pin is on the north edge, in the channel controller's pin order, because the block sits beside that controller as a sidecar and its buses run straight across to it. ``scripts/pin_order.py`` writes the order into ``flow/pin_order.txt`` from the controller's interface, as Specification (Pins) describes. Each line of that file is one slot and names the top-level pin and the partition pin that share it, so the partition's pins stand under the top-level pins they connect to, and each wire runs straight down through the strip.

.. list-table:: North edge, west to east (2,496 slots)
   :header-rows: 1

   * - slots
     - pins
   * - 0 to 511
     - channel 0, byte lanes 0 to 15. A lane holds its four data bytes side by side, 8 bits each of ``fab0_req_data``, ``mc0_wd_data``, ``mc0_rd_data`` and ``fab0_rsp_data``.
   * - 512 to 692
     - channel 0 control: request valid, ready, op, tag, address and mask, response valid, ready, tag and flags, then command valid, ready, write, row, column and tag, write-data valid, ready and mask, and read-data valid, ready and tag
   * - 693 to 1204
     - channel 0, byte lanes 16 to 31
   * - 1205 to 1290
     - ``scan_en``, ``clk``, ``rst_n``, ``pwr_iso_en``, ``pwr_ecc_rst_n``, ``scan_in[5:0]``, ``scan_out[5:0]``, ``scan_in[29:6]``, ``scan_out[29:6]``, then 21 slots that only the partition uses (flush, BIST and status pins to the shell)
   * - 1291 to 2495
     - channel 1, mirrored: byte lanes 31 to 16, the control pins in reverse order, and byte lanes 15 to 0 at the east edge

The top level has 2,475 signal pins and the partition 2,470. Bits of a bus rise from west to east in channel 0 and from east to west in channel 1.

The slots are spread evenly over the top's core width less 1 um at each end, a slot pitch of 0.1468 um in the P8 floorplan. The pin layer turns from M3 to M5 to M7 slot by slot, so the pins of one layer stand 0.44 um apart, each on its own layer's track. Each pin is the layer's default width and 0.4 um deep from the die edge. The top's pins are moved 0.432 um west with the partition, whose origin stands on a multiple of the three track pitches (0.576 um) so that both levels use the same tracks. In the P8 floorplan the pins run from about x = 2.73 um to x = 368.58 um, and ``clk`` stands on M3 at about x = 179.7 um.

Power intent
------------

.. list-table:: Domains
   :header-rows: 1

   * - domain
     - supply
     - contents
     - states
   * - top (``iecc``)
     - VDD and VSS
     - the always-on shell
     - on
   * - ``u_ecc``
     - VDD_ECC and VSS
     - both ECC channels, the ten macros and the memory BIST
     - on, off

VDD_ECC runs at the same voltage as VDD, so there are no level shifters. VSS is common to both domains and joined in metal inside the block, so you connect one VSS. Isolation is one kit AND gate (``AND2x2_ASAP7_75t_R``) in the always-on shell for each output of ``u_ecc``. The gates hold every output at 0 while the register that samples ``pwr_iso_en`` is set, and they are held open while ``scan_en`` is high. The block has no retention. The board regulator switches VDD_ECC, and the block contains no power switch. ``upf/iecc.upf`` states this intent with the supply states of each mode.

Bumps
-----

Bumps are on a 50 um pitch in eight columns and four rows over the block, as ``flow/floorplan.mk`` places them for the P8 floorplan. The columns stand at x = 11.084 um and every 50 um after it, up to 361.084 um. The rows stand at y = 25.635, 75.635, 125.635 and 175.635 um. The north row lies over the always-on strip.

.. list-table:: Bump plan, in the top's coordinates
   :header-rows: 1

   * - columns
     - north row (y = 175.635 um)
     - other rows
   * - x = 11.084, 111.084, 211.084 and 311.084 um
     - VDD
     - VDD_ECC
   * - x = 61.084, 161.084, 261.084 and 361.084 um
     - VSS
     - VSS

That gives 4 VDD, 12 VDD_ECC and 16 VSS bumps. Each bump feeds five M9 straps, 1.6 um wide at a 3.2 um step, under its 16 um pad. The drop analysis of the top takes five points on each of those straps as its sources (100 on VDD, 300 on VDD_ECC and 400 on VSS, in ``signoff/iecc.sources.toml``). The partition's sources are the 2,040 VDD_ECC and 1,972 VSS points where the top's M8 straps cross its M7 straps (``signoff/iecc_ecc.sources.toml``). Both files follow the P8 floorplan, and ``scripts/power_sources.py`` writes them.

The block's IR budget assumes that every bump over it is connected. Sign-off takes each bump point as an ideal source, so the drop in your package and bump network is not part of these figures.

IR drop
-------

The block's limit is 3% of each supply at 1.25 times the power of the partial-write storm. Static drop is linear in current, so that is 2.4% at the storm's own power, which is the power that sign-off measures. The drops of the two levels add, so the block takes 1.2% at the top on each of VDD, VDD_ECC and VSS, and 1.2% in the partition on VDD_ECC and VSS (Specification, Budgets).

Sign-off takes the power of the storm's own window, from 1,299 ns to 6,299 ns of the workload run (81.5 mW at TT in the partition on P10, against 78.8 mW averaged over the whole run on P9).

.. list-table:: Drop measured so far (every figure an estimate, because the SRAM power rests on typical-only views)
   :header-rows: 1

   * - level
     - share
     - best figure
     - run
   * - partition
     - 1.2%
     - 0.99% on VDD_ECC and 1.02% on VSS (7.1 mV), worst at channel 0's mask register file, by ``signoff`` on the storm, with the top's M8 crossings as sources
     - P10 after its ECO (P9 had the same figures on the whole workload run)
   * - partition, early
     - 1.2%
     - 1.331% on VDD_ECC and 1.359% on VSS, vectorless, at placement (1.302% and 1.206% on P8's). This estimate fails, while sign-off's drop on the storm passes on P10.
     - P10 placement
   * - top
     - 1.2%
     - 0.28% on VDD, 0.58% on VDD_ECC and 0.32% on VSS, by ``signoff`` on the storm, with the partition's power from its recorded run, on the current outline and bump plan
     - T9 after its ECO

Clock
-----

Provide one clock, ``clk``, at 800 MHz in operation and 100 MHz in scan shift. The pin is on M3 at the middle of the north edge, between the two channels. Each level builds its own tree. The SRAM clock pins and the partition's clock pin are taken off the net before the tree is built and hung on it afterwards, with the partition's pin placed where its registers arrive with the top's registers (Specification, Clocking).

Every port budget counts from the mean arrival of ``clk`` at the top's registers, so that mean is the insertion delay that you balance your tree against. The timing views are written with a source latency of 0, so their arcs from ``clk`` include it.

.. list-table:: Clock arrival at SS, by ``make measure`` on the final databases
   :header-rows: 1

   * - figure
     - value
     - run
   * - top registers
     - mean 356.1 ps (331.5 to 382.0 ps); 202.4 ps at FF
     - T9
   * - the partition's clock pin, at the top
     - 41.9 ps; 20.4 ps at FF
     - T9
   * - partition registers from the partition's own pin
     - mean 383.8 ps (354.0 to 408.9 ps); 225.7 ps at FF
     - P10 after its ECO
   * - partition SRAM clock pins from the partition's own pin
     - mean 373.2 ps (354.4 to 408.4 ps); 228.6 ps at FF
     - P10 after its ECO

The partition's registers therefore arrive at about 426 ps through the block, about 70 ps after the top's mean at SS (49 ps on P9 and T7).

Specification (Clocking) limits the skew between the clock pins of one level to 62.5 ps at every corner, and ``make measure`` judges it over the register and macro clock pins. Both levels meet it. The partition has 54.9 ps at SS and 54.3 ps at FF, and the top 50.5 ps at SS and 42.5 ps at FF (runs P10 and T9). The tree builder leaves the partition at about 105 ps at SS (105.0 ps on P10), because it builds the clock gates and the free registers two trees and balances them only coarsely (run S1 gives the cause). The skew ECO (``scripts/eco_skew.tcl``) then swaps cells of the tree for their threshold-voltage twins at both corners until both are within 55 ps, which took 36 swaps on P9 (run S2) and 28 on P10. It changes no wire, so it needs no routing.

Port registers
--------------

Every bus port has a two-entry register slice in the always-on shell, so every valid, payload and ready output comes straight from a flip-flop. A fabric request port takes configuration requests in both modes. A request that waits at the head of the port's slice holds the one behind it.

Port budgets
------------

Every delay counts from the mean arrival of ``clk`` at the block's registers. Each input is driven by ``BUFx2_ASAP7_75t_R``, and each output drives 4 fF. The minimum delays are 0. The same budgets hold in all three modes.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - input delay, max
     - output delay, max
   * - ``fab*``
     - 500 ps
     - 500 ps
   * - ``mc*``
     - 440 ps
     - 440 ps
   * - ``pwr_*``
     - 680 ps
     - none
   * - ``rst_n``
     - 500 ps
     - none
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps
     - 500 ps

Resets
------

Both resets and ``pwr_iso_en`` must be synchronous to ``clk``. Each reset is registered in the shell, acts from the second rising edge after the first edge that samples it low, and releases at the second edge after the first edge that samples it high (Interface, Resets). While the logic behind a port is in reset, that port's ready and valid outputs are low.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - both levels. Every outstanding request is dropped with no response, and ``CTRL`` returns to 0.
     - 2 cycles of ``clk``
   * - ``pwr_ecc_rst_n``
     - the partition alone. The bypass, the registers and the response ports keep working.
     - 2 cycles of ``clk``, counted with VDD_ECC stable and ``clk`` running

The testbench applies each reset at its minimum length, alone and together (``+test=reset_ecc``, ``reset_all`` and ``reset_both``).

A reset of the ECC domain alone in ECC traffic has the outcome that Interface (Resets) gives. At the controller ports you see three things. Commands and beats of the ECC domain that the controller has not yet taken are discarded and never issued. Each write command that the controller took without its beat gets a beat with a zero mask. The read data of read commands that the controller took before the reset is accepted and dropped. The shell counts these commands at the block's controller pins, so it relies on the controller to answer every read command it has taken. On the fabric side, each request that the domain held is answered once, with zero data and ``fabN_rsp_err`` = ``0xAA``.

Switching ECC off and on
------------------------

ECC is switched by configuration and by your power controller, never with traffic in flight. DRAM contents are not kept across a switch, because the two address maps differ. Configuration requests are fabric requests with ``fabN_req_op`` 2 (write) or 3 (read), and address bits 7 to 2 select the register (``CTRL`` 1, ``CMD`` 2, ``STATUS`` 3). Either channel can send them.

To switch ECC off:

1. Stop traffic on both channels, and wait until every request has its response.
2. Write ``CMD`` with bit 0 (``FLUSH``) set, while ``CTRL.ECC_EN`` is still 1. With ``ECC_EN`` clear, the flush invalidates the dirty lines and writes nothing.
3. Read ``STATUS`` until bits 2 and 3 (channel 0 and channel 1 clean) are both set.
4. Write ``CTRL`` to 0.
5. Raise ``pwr_iso_en``. The clamps close from the first edge of ``clk`` that samples it high, so keep ``clk`` running.
6. Drop VDD_ECC, only after that edge.
7. Drop ``pwr_ecc_rst_n`` at any time while isolation is on, and at the latest before VDD_ECC rises again.

With ECC off, ``STATUS`` reads 1 (isolation on), or 3 while ``pwr_ecc_rst_n`` is low (bit 1, domain in reset). Bypass traffic and configuration requests run as usual.

To switch ECC on:

1. Raise VDD_ECC with ``pwr_ecc_rst_n`` low and ``pwr_iso_en`` high.
2. Once VDD_ECC is stable, keep ``pwr_ecc_rst_n`` low for at least 2 cycles with ``clk`` running, so that the partition's outputs are idle before the clamps open.
3. Drop ``pwr_iso_en``.
4. Release ``pwr_ecc_rst_n`` in a later cycle.
5. Send the configuration packet. Write ``CTRL`` with bit 0 (``ECC_EN``) set. It takes effect for every later request.

``STATUS`` bits 0 and 1 then read 0. The four-state switch-off simulation follows these steps on the layout netlists (``make xprop-netlist``). It passed on runs P7 and T5 before it was made to judge the shell's scan outputs. It then failed on T5, whose scan outputs were not gated, and it passes on P8 and T6, whose are, and on P10 and T9 after their ECOs.

``CMD.FLUSH`` writes back and invalidates every dirty parity line, so reads after a flush fetch their parity lines from DRAM again.

Scan
----

Scan is mux-D with the kit's ``SDFH`` flops. There are 30 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 5 are in the always-on shell. Chains 6 to 29 run through the partition as its chains 0 to 23 (top ``scan_in[k]`` to ``u_ecc/scan_in[k-6]``), and no chain crosses the domain boundary. In the current stitch each chain starts at a ``BUFx2`` from its ``scan_in`` pin, followed by an ``HB3xp67`` delay for hold, and ends at an ``AND2x2`` that ``scan_en`` opens, so every ``scan_out`` is low outside shift, and a ``BUFx2`` at the port follows the gate. Runs P10 and T9 have both. The flops are stitched clock group by clock group (the flops under one clock-gate copy, or on the free clock), in placement order.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - level
     - flops
     - run
   * - 0 to 5
     - shell
     - 5,794 scan flops: 965 in chains 0 and 3, 966 in the others
     - T9
   * - 6 to 29
     - partition
     - 22,086 scan flops cut into equal chains: 921 in chains 9, 13, 17, 21, 25 and 29, and 920 in the others
     - P10

``SDFHx1`` has only a QN output, so every flop inverts. Take each chain's polarity from the netlist. A chain of 921 flops loads in 9.2 us at 100 MHz. Scan needs VDD_ECC up, because 24 of the chains run through ``u_ecc``, and the isolation clamps are held open while ``scan_en`` is high. The scan flush through every chain passes on the final netlists of runs P10 and T9 (``make scan-flush``: 30 chains and 27,880 scan flops traced, and every one of the 1,076 clock gates passes the clock in each of 1,985 shift cycles).

.. list-table:: Constraints of mode ``shift``
   :header-rows: 1

   * - item
     - value
   * - clock
     - ``clk`` at 10 ns (100 MHz), 30 ps setup and 8 ps hold uncertainty, 5% early and late derate
   * - case analysis
     - ``scan_en`` = 1
   * - port budgets
     - those of the functional modes, as Port budgets gives them
   * - partition's own budgets
     - 600 ps on its scan ports (the top's 500 ps and 100 ps across the strip), 400 ps on every other port

Every mode holds ``scan_en`` constant, so no mode times a change of it. Its path through the scan-enable buffer tree took more than one functional period in run P8, so allow it at least one shift period to settle before the next clock edge. Capture cycles run with ``scan_en`` low, which mode ``ecc_on`` times at 800 MHz. In runs P10 and T9 both levels meet setup and hold in ``shift`` by their own sign-off runs; read together in flat timing, hold misses by 5.8 ps at FF at the scan input of one partition chain (What is not closed).

Memory BIST
-----------

The BIST runs a March C- test on all ten macros at once (Interface, Memory BIST). It overwrites the macros and leaves every parity line invalid.

1. Power up the ECC domain as above, so that it is out of reset with isolation off.
2. Read ``STATUS`` until both channels are clean (bits 2 and 3). Write ``CMD.FLUSH`` first if dirty lines may be held.
3. Write ``CMD`` with bit 1 (``BIST``) set. A second ``BIST`` write while a test starts or runs is ignored.
4. Read ``STATUS`` until bit 5 (done) is set. Bit 4 (running) is set while the test runs.
5. Read bit 6 (failed) and bits 25 to 16 (failing macros) in the same value.

.. list-table:: ``STATUS`` bits of the BIST
   :header-rows: 1

   * - bit
     - meaning
   * - 4
     - BIST running
   * - 5
     - BIST done, until the next test starts or a reset
   * - 6
     - BIST failed, set when any macro failed
   * - 16 to 20
     - channel 0 failing macros: parity data low, parity data high, parity tags, merge data, merge masks
   * - 21 to 25
     - the same five macros of channel 1

Bits 4 to 6 read 0 while isolation is on. While the BIST runs, ECC requests wait in the request port register, and the request port stays open for configuration requests, so you can poll ``STATUS``. A configuration request that arrives behind a waiting ECC request on the same channel waits with it until the test ends, so poll from a channel that has no ECC request waiting. The BIST simulation of the final netlists, which polls ``STATUS`` this way and plants one faulty macro at a time, passes on runs P10 and T9 after their ECOs (``make bist-netlist``).

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, and ``make handoff`` then writes these views from the final databases into ``build/handoff``, one folder for each level, with a ``MANIFEST`` that names the runs, the commit and the checksum of every view. ``make handoff-check`` reads them back in sta as you would, for every mode and corner, and checks the power intent on the top's netlist. Hand-off views, beside the scripts that write them, gives the details. Both have been rehearsed on runs P7 and T5. Those databases are not the final ones, so the views for the chip are not yet written.

.. list-table:: Views
   :header-rows: 1

   * - view
     - content
     - per mode
   * - GDS
     - the top with the partition merged in, and the partition alone
     - no
   * - LEF
     - the abstracts of ``iecc`` and ``iecc_ecc``, with every signal pin on the north edge
     - no
   * - Liberty
     - the timing models of both levels at SS, TT and FF, each mode and corner written by an OpenROAD run of its own, from the mode's constraints without input drivers
     - ``ecc_on``, ``ecc_off`` and ``shift`` for ``iecc``, ``ecc_on`` and ``shift`` for ``iecc_ecc``
   * - netlist
     - the final netlists of both levels, with and without supply pins
     - no
   * - SPEF
     - the parasitics of both levels at each corner, from the kit's one set of extraction rules
     - no
   * - SDC
     - the constraints of each level
     - as the Liberty views
   * - UPF
     - the power intent above, with the supply states of each mode
     - no

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. Each view stands for one mode. The partition has no ``ecc_off`` view, because it is unpowered in that mode, so the top's ``ecc_off`` views are built on the partition's ``ecc_on`` views.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - case analysis
     - use
   * - ``ecc_on``
     - ``scan_en`` 0. The isolation-enable and ECC-enable registers stay free, so their fan-out is timed at 800 MHz.
     - ECC traffic, and scan capture
   * - ``ecc_off``
     - isolation-enable register 1 at its output (not at ``pwr_iso_en``, which stays timed), ``scan_en`` 0
     - bypass traffic with the partition unpowered
   * - ``shift``
     - ``scan_en`` 1
     - scan shift at 100 MHz

What is not closed
------------------

The partition of run P10 passes every check of ``signoff``, including timing in every mode and corner with the macros' checks derated, electrical limits, IR on the storm, routing, DRC, LVS, the RTL comparison and the gate-level runs. The top of run T9 passes every other check (``SIGNOFF OPEN iecc``: 28 checks pass and electrical is open), with setup +109.0 ps at SS and hold +8.0 ps at FF, IR at most 0.58%, and the check that it holds a passing partition. These items are open:

.. list-table:: Open items
   :header-rows: 1

   * - item
     - best figure
     - run
   * - slew at the top
     - one pin over the 320 ps limit at SS in every mode: ``g_channel[0].u_rsp/_4718_/B2`` at 336.4 ps, the only load of a two-pin net 172 um long in the shell whose driver is the kit's strongest and fastest AO32. The routed ECO that buffers it did not finish its detailed route.
     - T9 after its ECO
   * - flat timing of both levels
     - hold -5.8 ps at FF in every mode over 5 endpoints, worst ``scan_in[25]`` to the first flop of the partition's chain 19, where the top's own sign-off on the partition's views meets hold. Setup is met in every mode (+2.0 ps at SS inside the partition), and hold at SS. Give the scan inputs of the partition's chains some margin of hold at FF in your scan timing.
     - P10 and T9
   * - partition early IR estimate
     - 1.331% on VDD_ECC and 1.359% on VSS against 1.2%, vectorless, at placement of P10 (1.302% and 1.206% on P8's). ``signoff`` on the storm gives 0.99% and 1.02% on P10.
     - P10
   * - surviving mutants
     - three survivors without a killing test or a proof: top 100 and 104, and partition 100. Partition 101 is proved, and sign-off still counts it as a survivor.
     - bench of this release
   * - release
     - the databases were built stage by stage in one build folder; no clean checkout's ``make signoff`` has yet run on them
     - P10 and T9

What you must provide
---------------------

- A tag is not reused on a channel while a request with that tag waits for its response, because the shell keeps one bit for each tag to answer the requests lost in an ECC-domain reset.
- The controller executes each channel's commands in the order it accepts them, and returns read data in that order with the command's tag.
- The controller takes one write data beat for each accepted write command, in command order.
- For reads at one a cycle with ECC on, the controller returns each read's data within the latency that ECC channel (Capacities) gives.
- ``pwr_iso_en`` changes only while no request is outstanding.
- The controller is reset with ``rst_n``, because the block keeps no record of commands issued before ``rst_n``.
- With ECC on, the fabric either stays below sector 0x1C000000 or the device has rows up to 9,586,980, because the top eighth of the address space maps to rows at and above 2^23.
- ``clk`` runs whenever a reset or ``pwr_iso_en`` changes, and VDD_ECC is up during scan test and BIST.
- Every bump over the block is connected.

Design review
=============

The plan in Specification was checked against the requirements before any design work. Each finding below was shown with a concrete case, and each has a fix in the plan and a test or run that covers it. The fixes are given as they were built.

A run named ``+test=...`` is a run of the testbench, and a case named after a finding (case R1, for example) is the part of the run that prints that name. The message model is ``models/iecc_messages.m`` and the pipeline model is ``models/iecc_pipeline.m``, both run by ``make model``. The scan flush simulation is ``make scan-flush`` (``tests/netlist/scan_flush.sh``) and the four-state switch-off simulation of the final netlist is ``make xprop-netlist`` (``tests/xprop/run_switch_off.sh``). The early IR estimate and the early sign-off checks are flow runs at placement. The full sign-off checks run on the routed levels, which ``make signoff`` rebuilds to GDS. The figures of every run stand in the run records, not here. Rows R17 to R21 come from a second check of the plan, R22 from reading the pairing queue's RTL against the models, R23 to R32 from reading the first pass of both levels to GDS (runs P7 and T5), R33 from reading the slew misses of runs P8 and T6, R34 from reading the clock arrivals of runs E1 and T6, R35 to R41 from reading the signed-off design of runs P9 and T7 against Interface and the sign-off configuration, R42 from reading the shell's RTL after the fix of R36 and from an input that lost an answered bypass write across isolation, R43 from a probe of the ``STATUS`` clean bits against Interface, and R44 from a sweep of requests around the edges at which isolation changes.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - function
     - A read or full write to a line whose fill is outstanding sees the tag as a hit and decodes with the victim's slot. A full write that misses puts its slot in the line buffer, and the returning fill overwrites it with the old DRAM slot.
     - Every lookup checks the in-flight table, and a fill merges under the written-slot mask. A read on a line in flight takes its slot as R18 gives, and a line in flight is never evicted (R17).
     - ``+test=hazards``, case R1 (first touch of a group with a dirty victim, then reads and writes over the missing group), and the message and pipeline models
   * - R2
     - function
     - Reads of 0x500 and 0x520 one cycle apart both miss, because the tag is read in cycle 3 and written in cycle 5, so two fills and two write-backs are queued. A write that dirties a line in cycle 5 is missed by a read one cycle behind it, which then evicts the line as clean.
     - An operation in cycle 4 compares its index with the two operations that dispatch after its tag read, and takes their newer tag, valid, dirty and in-flight state.
     - ``+test=hazards``, case R2 (back-to-back requests to one cache index, same and different tags), and the pipeline model
   * - R3
     - function
     - A read that follows writes to lines 5 and 6 takes line 5's slot from the macro while the newer copy is on its way to the macro and no longer in the line buffer. A victim write-back can also miss slots still in the buffer.
     - A write-back register holds the line being written for one cycle. Operations forward from it and from the line buffer, in cycle 4 and again at dispatch, and a victim is taken from the buffer when the buffer holds it.
     - ``+test=hazards``, case R3 (W(0x500), W(0x600), R(0x500), and an eviction right after a slot write), and the pipeline model
   * - R4
     - function
     - A partial write's old-sector read is outstanding when a miss on the same index evicts its line. The merged slot then lands in the new line of another tag, or the old line's DRAM parity is never updated.
     - A line with a merge pending is pinned. A request to another line of its index waits until the merged write has left cycle 2.
     - ``+test=hazards``, case R4 (a partial write followed by a conflicting miss), the message model, including deadlock, and the pipeline model
   * - R5
     - rate
     - Single-port macros cannot serve a read and a write to a new line in one cycle. The mix R, W(C), R, W(E) at one request a cycle needs three port cycles of one macro in two cycles.
     - Valid and dirty bits are flip-flops, the tag RAM is written only on allocation, and a read reads one half. A write-back register writes the changed halves, at the cost of one cycle for each change of the buffered line. Specification states which mixes run at one request a cycle.
     - ``+test=stream``, ``+test=wstream`` and ``+test=mixed``. The pipeline model checks that the port waits keep the data exact, and no model measures rate.
   * - R6
     - function, sign-off
     - The tag macro is never cleared, so after power-up or a partition reset the first lookup reads unknown or stale valid bits and decodes with the wrong slot.
     - Valid and dirty bits are flip-flops cleared by either reset, so the tag RAM's contents are masked until allocation.
     - The four-state switch-off simulation of the final netlist (``make xprop-netlist``), in which the partition powers up with every flop and macro word unknown before ECC traffic. ``+test=bypass`` (power up the ECC domain and run ECC traffic), and ``+test=reset_ecc`` (an access in the first cycle after the ECC-domain reset), ``+test=reset_all`` and ``+test=reset_both``. ``tb/run_bench.sh`` runs the testbench on Verilator, which has no unknown value, so only the four-state simulation can show an unknown tag word. No model.
   * - R7
     - function
     - With ECC off, a write or a configuration read gets no response, because write acknowledgements and configuration replies come only from the unpowered partition.
     - The top level's response merge makes configuration replies always, and write acknowledgements with ECC off, and takes turns with the bypass read data.
     - ``+test=bypass`` (ECC domain down, isolation on, with writes, reads and configuration reads interleaved), ``+test=config`` (``STATUS`` with isolation on and the ECC domain down), and the four-state switch-off simulation of the final netlist (``make xprop-netlist``), in which every partition output is unknown while bypass traffic runs. No model.
   * - R8
     - function
     - A partition reset in mid-traffic leaves a write command owed its data, so the controller stalls, and a reused command tag meets the stale read data of a command issued before the reset.
     - The channel guard counts at the controller pins. It completes every owed write command with a zero-mask beat and drops the read data of commands issued before the reset. The response merge answers every request that the partition held, from a vector of one bit for each fabric tag, and Interface states that outcome.
     - ``+test=reset_ecc`` (four turns of ECC traffic with ``pwr_ecc_rst_n`` alone at its minimum length, which check the lost-request answers, the zero-mask beats and the dropped read data), and ``+test=reset_both``. No model.
   * - R9
     - function
     - A partial write whose old sector has an uncorrectable word that the mask does not fully cover is re-encoded as clean, so the error becomes silent.
     - That word is written with a poison check byte that decodes as uncorrectable, and the write's response flags it.
     - ``+test=errors``, case R9 (partial writes over corrected and uncorrectable words), and its read of every sector from DRAM after a flush and invalidation. No model.
   * - R10
     - function
     - The row ``g / 7`` reaches 9,586,980, which needs 24 bits. With a 23-bit row, address 0x3_8000_0000 aliases address 0.
     - ``mcN_cmd_row`` is 24 bits wide.
     - ``+test=hazards``, case R10 (sectors at the top of the map, among them 0x1BFFFFFF, 0x1C000000 and 0x1FFFFFFF), the address vectors of the reference model that every run checks at its start, and the formal proof of the remap (``make prove``). No model.
   * - R11
     - sign-off
     - The partition, fed from the bump points through a grid that ends at M7, drops about 7.8% against its share of 0.6%.
     - The partition's power sources are the points where the top's M8 straps cross its M7 straps. The bumps feed the top.
     - The early IR estimate of each level (``make ir-partition``, ``make ir-top``), a flow run at placement, and signoff's ir check at both levels.
   * - R12
     - sign-off
     - Case analysis on ``pwr_iso_en`` defines both functional modes, so the port's 680 ps budget is never timed.
     - No mode holds ``pwr_iso_en`` constant. ``ecc_off`` holds the output of the isolation-enable register, and ``ecc_on`` holds only ``scan_en`` (R21), so the port stays timed in both.
     - signoff's early check of the top level in ``ecc_on`` and ``ecc_off``, a flow run at placement that fails on an unconstrained path, and its full timing check, which holds the port to its budget.
   * - R13
     - milestone
     - About 16,000 flip-flops make the cell area about 9,000 um2, not 7,500 um2, so a core of 260 um by 130 um sits near 56% utilization.
     - The outline is drawn from the first synthesis and the flop inventory, near 270 um by 135 um.
     - The floorplan check (``make check-floorplan``, in CI) on utilization.
   * - R14
     - milestone
     - Two 256x128 macros and one 256x32 stacked at the outer edge need 210 um of height in a partition about 115 um tall.
     - The five macros of each channel stand on the south edge in pairs that face each other pin to pin across a logic channel.
     - The floorplan check (``make check-floorplan``, in CI) on macro orientation, pin edges and logic channels.
   * - R15
     - function
     - In shift mode the isolation-enable register is a scan flop, so its shifting value clamps the partition's scan outputs and the chain flush fails.
     - The clamps are held open while ``scan_en`` is high.
     - The scan flush simulation through every chain of both levels (``make scan-flush``). Its bad input ``--bad clamp``, clamps that take the isolation-enable register alone, fails every partition chain.
   * - R16
     - margin
     - The macros' Liberty is typical only, and the kit's cells are 1.4 to 1.5 times slower at SS, so sign-off's 10% derate hides about 100 ps of macro clock-to-output.
     - The SDC derates the macros by 50% late at SS and 30% early at FF, with the reason beside the command.
     - signoff's full timing check with the project's SDC. The derate stands in ``constraints/sram_derate.tcl``, and its reason beside the command of ``constraints/iecc_ecc_interfaces.sdc`` that reads it.
   * - R17
     - function
     - A full write to 0x500 (group 5, slot 0) misses and queues its parity read, and a read of 0x10500 (group 0x105, on the same index with another tag) follows. The read misses too and evicts line 5 while its fill is outstanding. The victim's write-back carries stale slots beside the written one, and the fill of group 5 then returns into the line of group 0x105.
     - A request to another line of an index whose line has a fill outstanding waits in cycle 2 until the fill has merged, so a line in flight is never evicted.
     - ``+test=hazards``, case ``evict_under_fill``, and the message and pipeline models (finding M2)
   * - R18
     - function
     - A full write to 0x500 misses, and a read of 0x500 dispatches before the fill returns. A read that takes its slot from the raw fill decodes the new data with the old check bytes. With the read first and the write right behind it, a read that takes its slot from the merged line decodes the old data with the new check bytes.
     - At dispatch, a read on a line in flight takes a slot written since the allocation from the line, and any other slot from the raw fill. The fill buffer keeps the raw fill until every read that waits on it has its data, and no read takes its slot from the merged line.
     - ``+test=hazards``, case ``read_under_fill_write``, and the message and pipeline models (finding M1)
   * - R19
     - function
     - The plan gives the pairing queue no order for bursts to one DRAM sector. A queued write-back of group 5 that is not ready, for example while ``wd_ready`` is low, is passed by a younger parity read of the same sector, which fetches the old parity. A read that hits right behind a full write to its sector can pass the write and return the old data with the new check bytes.
     - An entry does not issue while an entry taken before it, ready or not, is still queued with the same row and column, where either of the two is a write.
     - ``+test=hazards``, case ``same_sector_order``, and the message and pipeline models (finding M4)
   * - R20
     - function
     - A partial write's old-sector read has issued and left the queue, and younger reads take every entry. When the old sector returns, the merged write finds no entry and stays in the merger's output register. The return path then stops taking read data, and the queued reads wait on a controller that cannot return it.
     - A partial write reserves the queue entry, write-data slot and acknowledgement of its merged write when it leaves cycle 2, before its old-sector read can issue. The merged write then waits only for a fill and for port conflicts, so taking read data never depends on the command port.
     - ``+test=hazards``, case ``merge_queue_full``. No model, because the models leave out resource reservation.
   * - R21
     - sign-off
     - Mode ``ecc_on`` holds the isolation-enable register at 0 and the ECC-enable register at 1 by case analysis, and ``ecc_off`` holds the isolation-enable register at 1. The fan-out of both registers to the clamps and the bypass multiplexers is then constant in both functional modes and is never timed at the functional period, although a request can follow a change of either register in the next cycle.
     - ``ecc_on`` holds only ``scan_en`` at 0 and leaves both registers free, so their fan-out is timed at the functional period. ``ecc_off`` keeps its constants.
     - ``+test=config``, case ``enable_then_request``, and signoff's full timing check of the top level in ``ecc_on``, setup and hold, on the paths from the isolation-enable register (``iso_q`` in ``iecc``) and the ECC-enable register (``ecc_en_q`` in ``u_cfg``).
   * - R22
     - function
     - The pairing queue compared only six row bits with the column, so bursts of different lines could depend on each other. Reads of sectors 3584 and 7168 (rows 64 and 128, column 0) take both fill buffers, and a full write to sector 0 (row 0, column 0) queues a parity read that waits for a buffer. Second reads of the two lines wait on their fills and also depend on the write through the alias, and the write depends on its own parity read, so nothing issues.
     - The dependency compares the whole row and column.
     - ``+test=hazards``, case ``column_alias``
   * - R23
     - sign-off
     - The partition's first detailed-routing iteration left 68,936 violations, nine in ten on M2 and M3, with 15,195 end-of-line keep-outs on M2, and the router reached 46 GB. Each M5 strap stood on a via stack from every rail of its net, 76,179 stacks, whose M3 pads blocked the tracks under every strap over the full height.
     - The partition takes half of the drop budget (1.2%), and its M5 and M6 straps are 0.12 um and 0.16 um wide at a 3.24 um pitch, with 50,966 stacks.
     - The early IR estimate of the grid trials (run G2) and of the rebuilt placement (run P8, which fails at 1.302%), signoff's ir check (run P8: 0.99% on VDD_ECC and 1.02% on VSS on the workload), and the stack count with the global route's layer use against run P7 (run P8).
   * - R24
     - sign-off
     - The global route's default adjustments leave M2 and M3 with more demand than the detailed router can serve.
     - The partition's global route holds back 60% of M2 and 50% of M3 (``scripts/fastroute_iecc_ecc.tcl``), which took 22% off the first iteration's violations in run R1.
     - The congestion report after global routing and the first iteration's violations against run P7 (run P8: M2 demand -44%, M3 -25%, 43,333 violations against 68,936; without rechecks, M2 13,441 against 24,657 and M3 5,162 against 15,973, from the router's log; the whole route then ended with no violations in nine iterations, 5 h 7 min on twelve threads).
   * - R25
     - margin
     - After the tree, 22,520 endpoints were under the 20 ps hold margin, and 84 minutes of repair stalled at -27.2 ps at a mid-chain scan input whose neighbour sat under another clock gate. The tree's skew was 91 ps at SS.
     - The scan chains are stitched clock group by clock group, the hold margin is 10 ps over the SDC's 8 ps uncertainty, and Specification (Clocking) limits the skew to 62.5 ps, which ``make measure`` holds.
     - The count of endpoints under margin after the tree, the hold buffers inserted and the stage time against runs P6 and P7 (run P8: 4,290 endpoints against 22,520, 214 buffers against 914, 26 minutes against 102), and ``make measure`` (run P8: 118.6 ps at SS, which misses the 62.5 ps limit; see ``signoff/pending``).
   * - R26
     - sign-off
     - Splitting a clock gate gives its enable net one load on every copy. These nets came to sign-off at up to 579 ps against the 320 ps limit (run P7), although the flow's repair after global routing had passed them.
     - The clock-gate split repairs the design before the tree is built, and the flow's repair runs with 30% slew and 20% capacitance margins.
     - signoff's electrical check on both levels (run P8: no split gate's enable is over the limit; 46 pins on three scan-enable nets are, and stay open).
   * - R27
     - sign-off
     - Synthesis widened the pairing queues' dependency and age matrices (12 x 12) into memories of 3 words of 48 bits, so their flip-flops carried other bits' names and signoff's RTL comparison failed on 10,357 registers.
     - A synthesis step maps the two matrices to flip-flops word by word before the memory passes can widen them (``scripts/synth_canonicalize.tcl``).
     - signoff's rtl check of the partition (run P8: passes).
   * - R28
     - sign-off
     - The top was built on the partition's tree-stage abstract. Its grid ran two M5 straps inside the partition's east edge, which shorted in LVS, and its tree was balanced to stale insertion delays, which left -46.7 ps of hold at the partition's scan inputs.
     - The top is built from its floorplan on the partition's final abstract and timing views, with its grid clear of the partition's outline, from ``make signoff``.
     - signoff's routing, LVS and timing checks of the top (run T6: routing and LVS pass, setup is met, and hold misses by 15.0 ps at one shell scan input, no longer at the partition's).
   * - R29
     - sign-off
     - The flat timing script found -31.4 ps of hold at FF at the top's output ports, where signoff's port check found none.
     - The port budgets count from the mean clock arrival of the top's own registers. The flat script counted the partition's registers too, whose mean arrives 61 ps later at FF. It now takes each mode's constraints, with their reference register, from a session that reads the top with the partition's view, as signoff does. It also reads the clock gates' shift arcs as signoff reads them and applies the SRAM derates.
     - ``make flat-timing`` on runs P7 and T5, whose twelve sessions name signoff's reference register and find no hold miss at the top's outputs (+29.5 ps at FF), and ``tests/flat_timing_bad.sh``.
   * - R30
     - function
     - With isolation on and the ECC domain unknown, the scan outputs of the shell's six chains (``scan_out[5:0]``) could be unknown in functional mode, and the four-state test reported it without failing.
     - Each chain's scan output is gated by ``scan_en``, and the four-state test fails on any unknown output of the top.
     - ``make xprop-netlist``, which now fails on the netlist of run T5 (five of the six outputs unknown from cycle 4), passes on a copy of it with the six outputs gated, and passes on the netlists of runs T6 and P8.
   * - R31
     - sign-off
     - The top's IR check took the partition's power from its Liberty alone, because no recorded run of the partition gave its workload power.
     - The partition's whole sign-off runs with ``--record`` before the top's.
     - signoff's ir check of the top after a recorded partition run (run T6 after P8: 0.26%, 0.56% and 0.31% on VDD, VDD_ECC and VSS).
   * - R32
     - sign-off
     - Six mutants survived signoff's mutation check, with reasons that rested on hand traces.
     - Each survivor gets a testbench check that kills it or a proof that it cannot be seen at the ports.
     - signoff's mutants check and the proofs under ``tests/formal`` (``tb/README.rst``, Surviving mutants). At the top, 2, 11 and 105 are proved, and 99 and 103 are open. In the partition, 24 is killed by ``+test=hazards`` (case ``burst_under_queued_fill``), 12 is proved (``bist_fail_reset``), and 100 and 101 are open. The four open survivors stand in ``signoff/pending`` (row ``mutant_survivors``).
   * - R33
     - sign-off
     - Slew misses reached both final databases (P8: 46 pins, T6: 160) though the flow repairs slew with a 30% margin. The flow's global-route stage repairs slew before its timing repair, whose clones and rebuffers then leave misses that no later stage repairs: P8 had none after the tree and 152 at global route, T6 38 and 206. Of T6's, repair_design left 41 on long two-pin nets, because it judges a wire by the layers' unit RC and not by the global routes' parasitics that the slew check reads.
     - A hook after the global-route stage (``scripts/post_grt_repair.tcl``) runs repair_design again and then gives each net that still misses a stronger driver or one buffer (``scripts/slew_nets.tcl``). The routed ECO uses the same repair after its own repair_design.
     - A probe of the hook on T6's global-route database: 206 misses on the global routes, 41 after repair_design, none after 20 stronger drivers and one buffer. Run P9, the first build with the hook, at global route: 127 misses before it, none after it. Run T7: 160 before it, none after it. signoff's electrical check passes on P9 and on T7, each after its ECO, and on P10. On T9 the hook left 0 of 112 misses on the global routes, and sign-off then found one pin at 336.4 ps at SS on a two-pin net 172 um long that the estimate put under the limit; the routed ECO now repairs slew on sign-off's parasitics too, and its detailed route for that one buffer did not finish (``signoff/pending``, row ``iecc:electrical``).
   * - R34
     - clocking
     - Neither level met the skew limit of Specification (Clocking) after the tree: 118.6 ps at SS in the partition (run E1) and 78.8 ps at the top (run T6), against 62.5 ps. The tree builder builds one tree for the clock gates and one for the free registers, and balances the two only coarsely. In E1 the free registers' tree spreads over 94 ps by itself, its latest sinks hang on leaves with 20 to 31 ps of wire from their parent, and fewer than 4% of the sinks fall outside the best 62.5 ps window.
     - A skew ECO on the routed level (``scripts/eco_skew.tcl``) swaps cells of the clock tree for their threshold-voltage twins, which moves nothing and changes no wire, until the skew at SS and at FF is within 55 ps. It reads both corners in one session, each sink's arrivals from its paths by corner, since the pin properties merge the corners. It refuses a swap that takes setup WNS under -10 ps or hold WNS under 0, and the threshold-voltage ECO after it repairs setup and hold at both corners.
     - Run S1: on a copy of T6, five swaps took the skew to 53.2 ps at SS and 37.5 ps at FF by ``make measure``'s script, with setup and hold at SS unchanged. On a copy of E1, 41 swaps took it to 55.2 ps at SS and 67.8 ps at FF, which still misses the limit at FF because the ECO reads only SS; the threshold-voltage ECO after it ended at +0.12 ps of setup and +4.98 ps of hold. The ECO read only SS in S1. Run S2 reads both corners: on P9 it took the skew from 103.1 ps to 55.6 ps at SS and from 69.0 ps to 54.0 ps at FF in 36 swaps, and ``make measure`` passes on P9's final database. Signoff's slack check on P9 and ``make measure`` on the top's next build cover the rest.
   * - R35
     - function
     - With ECC on, ten full writes on channel 1 (groups 0x700693 to 0xac7396, of which 0x722593 evicts the dirty line of 0x700693 and 0x728013 shares its parity column) make the channel raise ``req_ready`` while stage 1 is full. A request in stage 2 waits on a port conflict, and the prediction behind the registered ready judges it on this cycle's room and waits, while a parity write-back queued at this edge stops it in the next cycle. The request in stage 1 is overwritten and never answered.
     - A request that stays in stage 2 is judged on the room after this edge's inserts and dispatches, and the port also stalls on a write-back queued at this edge and on a sure hit whose line buffer loads or drops at this edge.
     - Case ``request_room`` of ``+test=random``: the ten writes, then random full writes and reads over lines whose rows agree in bits 5 to 1 with the command port ready 60% of the time. It fails on the RTL before the fix through the design's assertion ``request_room``, and without assertions by requests that get no response. Case ``sure_hit_drain`` of the same run covers the line-buffer term. The stream, write-stream and mixed rates stay at 1,000, 500 and 1,000, and all twelve runs pass on a copy of the RTL with ``PAIRQ_DEPTH`` at 24.
   * - R36
     - function
     - With ECC on, writes answered at dispatch while the controller holds ``mcN_cmd_ready`` low are lost when ``pwr_iso_en`` rises before their bursts leave. The shell's command and write-data registers stay ready to the partition while its outputs are clamped, so each command and beat counts as sent and is discarded.
     - The partition's lanes of both registers are ready only while isolation is off and stays off at this edge, so the bursts wait and leave once it drops.
     - Case ``isolation_queue`` of ``+test=bypass``, which fails on the RTL before the fix with four writes that never reach the controller and reads that return the old data.
   * - R37
     - function
     - A parity fill read of the partition that is in the command register or at the controller when ``pwr_iso_en`` rises returns its data under isolation. The read-data register sorts beats by the ECC-path select, so the beat leaves as a fabric response that answers no request, and the partition never gets its fill.
     - Each command-register entry carries its source, the guard counts the partition's reads from the controller's accept, and beats go to the partition lane while that count is not zero. Under isolation the beat waits in the shell.
     - Case ``fill_under_isolation`` of ``+test=bypass``, with two parity reads at the controller in one round and one held in the shell's command register in the other. It fails on the RTL before the fix with stray responses (tags 128 and 129) and wrong read-back flags.
   * - R38
     - function
     - ``STATUS`` read in the cycle after an ECC read on channel 0 shows both channels clean (0x0000000c), because it samples the partition's registered clean flag.
     - The shell masks each channel's clean bit in the cycle of a transfer into the partition and in the next one.
     - Case ``status_clean`` of ``+test=config``, which reads ``STATUS`` 1 to 32 cycles after the read and fails on the RTL before the fix at 1 cycle.
   * - R39
     - sign-off
     - ``set_timing_derate -cell_delay`` scales the macros' clock-to-output arcs but leaves the setup and hold times at their inputs typical, so every path into the ten macros was checked at SS against 50 ps where the derate gives 75 ps.
     - The SDC also derates the macros' checks: setup times by the late factor, and hold times by 1.5 at SS and 1.1 at TT and FF.
     - sta on one flip-flop into ``fakeram_256x128/ce_in``: 75 ps of setup and hold in the slow role, 55 ps in the fast one, 75 ps and 55 ps in the flow's. On the layout of run P10, ``make macro-checks`` reads 75 ps of library setup time at SS and 55 ps of hold at FF at the macros' inputs, with +2.07 ps and +15.08 ps of slack, and sign-off passes the partition with setup +0.6 ps at SS. Sign-off's slack check passes at the top (T9). Flat timing of P10 and T9 meets setup in every mode and misses hold at FF by 5.8 ps at one partition chain's scan input, away from the macros (row ``flat_timing``).
   * - R40
     - hand-off
     - The UPF named ``iso_q`` as the isolation signal, while the clamps close on ``iso_q`` gated by ``scan_en``, so a power-aware simulation of the hand-off would close them in shift.
     - The UPF names the net ``clamp``, kept by name through synthesis, and ``scripts/handoff/power_intent.py`` requires every clamp gate's enable to be closed exactly when that signal is active.
     - The power-intent check on a netlist synthesized from the shell, which passes with the new UPF and fails with ``iso_q`` named, and its bad case in ``scripts/handoff/checks_bad.sh``. On the hand-off views of P10 and T9, ``make handoff-check`` passes the check (1,249 clamps on 32 enable nets), and ``make handoff-bad`` sees its bad case fail.
   * - R41
     - sign-off
     - Sign-off's power and IR averaged the whole workload run, with its warm-up, flush, BIST and read-back, while the limit is set at the partial-write storm's power.
     - The ``[power]`` tables of both levels take the storm's window as the run prints it (1,299 ns to 6,299 ns).
     - Sign-off's power and IR checks on P10 and T9 (each note: activity counted from 1299 to 6299 ns): 81.5 mW in the partition with 0.99% and 1.02% of drop, and 86.1 mW at the top with at most 0.58%, all estimates. On the whole run P9 had 78.8 mW and T7 83.1 mW.
   * - R42
     - function
     - With ECC on, the partition's bursts that cross isolation meet bypass bursts in the shell's controller-side registers. Write commands of the partition that the controller has taken while their beats wait in the isolated partition get the beat of a later bypass write, because the write credit counts the commands of both sources. A partition beat that returns under isolation stays at the head of the read-data register, so bypass reads behind it are never answered. A reset of the partition under isolation neither discards those registers' partition entries nor owes zero-mask beats, because both act only with the ECC path selected. With ``ECC_EN`` cleared under isolation through the other channel, the port takes bypass requests under isolation while the partition still holds data writes that it queued before isolation rose, so a queued write reaches the controller after an answered bypass write to the same place and overwrites it.
     - The guard counts the partition's write commands that have entered the command register ahead of their beats, and its reads whose data it has not yet taken. While either count is not zero, the request port accepts nothing that would take the bypass path, the partition keeps the channel's lanes once isolation drops, and a partition reset discards the controller-side registers' entries and owes a zero-mask beat for each write command that the controller holds. The shell also marks a partition whose work flag (``ctl_work``) is high with ECC on in the last cycle before the clamps close, or that is sent a flush under isolation with ECC on, as Specification (Always-on shell) gives. The work flag counts only bursts and work that queues them, so a parity fill alone leaves the mark clear. While the mark holds, the partition keeps its lanes after isolation drops until it is idle, and with ``ECC_EN`` clear the port accepts nothing, under isolation as well. The work and idle flags show the same cycle, because a registered flag still reads busy for a cycle after a quiet partition's last burst has left.
     - Twelve of the cases at the end of ``+test=bypass`` (``+test=isolation`` runs them alone). ``beats_under_isolation`` and ``commands_under_isolation`` fail on the RTL before the guard's counts with bypass requests accepted under isolation, a write of the partition applied with the data of the one before it, and bypass reads that get no response. ``bypass_after_beats`` and ``bypass_after_commands`` clear ``ECC_EN`` under isolation and fail there with writes and parity reads of the partition that never reach the controller. ``reset_after_beats`` and ``reset_after_commands`` reset the partition under isolation and fail there with no zero-mask beat for the four owed write commands and bypass reads that get no response. ``bypass_behind_queued_bursts`` fails on the RTL before the mark with the bypass write accepted under isolation and the older partition write applied after it. ``bypass_after_quiet_isolation`` raises isolation over a quiet partition, also in the cycle after the last response, and fails where the port closes for every isolation with ECC on, and, with the mark judged on a registered idle flag, in its rounds after a full write. ``flush_under_isolation_bypass`` sends a flush under isolation and in the cycles before it, and fails in three rounds without the mark's term for a flush under isolation and in one round without its term for a flush in the last cycle before the clamps close. ``isolation_at_transfer`` raises isolation while the partition passes write commands or beats into the shell, and fails where the partition lanes' readies or the port's allow take the isolation register in place of the input that it samples. ``isolation_after_fill`` raises isolation 1 to 8 edges after a fill's parity data has returned on a channel that owes nothing, and fails on the RTL that judged the mark on the idle flag, in the rounds at 1 to 6 edges on both channels, with no bypass request taken under isolation. ``isolation_in_pipeline`` raises isolation just after the response of a full or partial write, also with the write still queued behind a held command port, and fails without the work flag's term for queued bursts. Without its terms for a request in cycle 1 or 2, an operation in cycles 3 to 5 or a pending merge, every case passes. These terms are high only while a request is unanswered, and a ``CTRL`` write takes effect only once every request of both channels is answered, so no input within Interface (Power sequence) can clear ``ECC_EN`` while one of them alone has set the mark. This rests on reading the RTL and on traces of copies of the RTL, not on a proof.
   * - R43
     - function
     - ``STATUS`` can show a channel clean while the always-on shell still holds part of its work, with the partition itself idle: a request held in the request register while the BIST runs, a response held in the response register while the fabric's ready is low, a write-back of a flush held in the command or write-data register or owed to the controller, and, after a partition reset, lost-request answers still owed and reads still outstanding at the controller. The definition of a clean channel in Interface (Configuration registers) counted that work.
     - The definition is corrected and the design is unchanged. A clean channel is one whose ECC domain has no work left, and Interface (Configuration registers) gives the rule. The shell is always on, so nothing that it holds is lost when the domain is isolated or switched off, and it completes that work without the domain. The switch-off and the BIST start read the bit to learn that the domain's work is done, and that is what the bit shows.
     - No test, since the design did not change. The probe bench that found the cases is not part of the repository.
   * - R44
     - function
     - A request accepted at the edge that first samples ``pwr_iso_en`` high took the ECC path, because the request register sorted it by the isolation register's value before the edge. It then waited in the shell under isolation with no response and held every ``CTRL`` write behind it, so isolation could not drop within Interface (Power sequence). A write accepted at the edge that first samples ``pwr_iso_en`` low, with ``ECC_EN`` set, was never answered either. The partition's inputs from the shell are not clamped, so under isolation the partition takes a read beat that the shell holds for it once in every cycle of its own view. In ``fill_under_isolation`` it took one parity beat 1,471 times, and that run passes.
     - The request register sorts a request by the isolation that holds after the edge that accepts it, and the ports' close while the partition is in reset is judged the same way (Interface, Configuration registers). The repeated read beat under isolation is open. No change has been made for it, and it has not been analysed beyond that run.
     - Case ``request_at_isolation_edge`` at the end of ``+test=bypass`` takes a write or a read one edge before, at and one edge after the edge that first samples ``pwr_iso_en`` high, and a write around the edge that first samples it low, on both channels. It fails on the RTL before the change with 8 errors: the requests at both edges get no response, and the ``CTRL`` write is never answered. The rounds one edge before a change are outside Interface (Power sequence) and check only the path that the request was sorted onto.

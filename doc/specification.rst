Specification
=============

Snoqualmie-IECC is the inline-ECC engine that sits beside one GDDR6 channel controller of a GPU. The GPU carries eight instances, one for each device, and each instance serves the device's two 16-bit channels. The DRAM has no ECC bits, so with ECC on the engine stores a (72,64) SEC-DED check byte for every 8 bytes of data in parity sectors inside the same 2 KB row. It caches those parity sectors on chip, and it merges partial writes with the corrected old data. Consumer parts run with ECC off. The board regulator then drops VDD_ECC and the block passes traffic straight through.

Each channel takes one request and returns one sector a cycle, which is 25.6 GB/s at 800 MHz. The block is built in ASAP7 with about 50,000 cells and ten SRAM macros. What you see at the ports and in the configuration registers is given in Interface, and this document gives how the block is built to do it.

Levels and power domains
------------------------

The block has two levels. Each is hardened and signed off on its own, and the top level holds the partition as a hardened block.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - supply
     - contents
     - cells (estimate)
   * - ``iecc`` (top)
     - VDD, always on
     - port registers, the ECC-off bypass, the isolation clamps, the configuration registers, the response merge, the channel guard, the reset and isolation-enable registers, and the partition instance ``u_ecc``
     - 10,000
   * - ``iecc_ecc`` (partition)
     - VDD_ECC, switched
     - both ECC channels (``u_ch0`` and ``u_ch1``), all ten SRAM macros and the memory BIST
     - 40,000

VDD_ECC runs at the same voltage as VDD, so no signal needs a level shifter. VSS is common to both domains and is joined in metal at the top level. The partition's outline is its fence, and it has its own power grid.

Isolation is built in the top level from one kit AND gate (``AND2x2_ASAP7_75t_R``) for each clamped bit, placed by the wrapper ``iso_clamp`` so that synthesis keeps every clamp as a gate. The clamps cover 604 outputs of each channel and 43 outputs of channel status, BIST results and scan (2 clean, 2 idle, 2 work, 3 BIST flags, 10 macro flags and 24 scan outputs), 1,251 bits in all. They hold every partition output at 0 while the isolation-enable register is set and ``scan_en`` is low. Zero is idle on every interface, because every valid bit is active high. The UPF (``upf/iecc.upf``) describes the same intent for the chip's integrator and does not drive the flow.

Besides the channels' bus ports, the partition has the control ports below.

.. list-table:: Partition control ports
   :header-rows: 1

   * - port
     - direction
     - behaviour
   * - ``ctl_flush``
     - in
     - one-cycle pulse that starts a flush walk in both channels
   * - ``ctl_bist``
     - in
     - one-cycle pulse that starts the memory BIST. ``bist_busy`` rises and ``bist_done`` falls at the edge that takes it.
   * - ``bist_busy``
     - out
     - high while the BIST runs
   * - ``bist_done``, ``bist_fail``, ``bist_macro_fail[9:0]``
     - out
     - held until the next start or reset
   * - ``ctl_idle[1:0]``
     - out
     - the state of each channel in the same cycle, low in reset and in the first cycle after it (ECC channel, Flush, clean and idle)
   * - ``ctl_work[1:0]``
     - out
     - high while a channel holds a burst for the controller or work that will queue one without a new request, shown in the same cycle, low in reset and in the first cycle after it (ECC channel, Flush, clean and idle)
   * - ``ctl_clean[1:0]``
     - out
     - registered, so it shows the state of each channel one cycle late

Address map
-----------

The map is given in Interface (Address map). A 2 KB row has 64 columns of 32 bytes. With ECC on, it holds seven parity groups of eight data sectors and one parity sector, in columns 0 to 62, and column 63 is unused.

The group number ``g = S[28:3]`` reaches 67,108,863, so the row ``g / 7`` reaches 9,586,980. That is above 2^23 (8,388,608), so the row needs 24 bits. With a 23-bit row, address 0x3_8000_0000 (S = 0x1C000000, row 2^23) would alias address 0. The sectors from S = 0x1C000000 upward are the top eighth of the space, and with ECC on they fall in rows that the ECC-off map never uses.

The remap divides by 7 with a multiply by the constant ``ceil(2^29 / 7)`` = 76,695,845, and bits 52 to 29 of the product are ``g / 7``. The constant exceeds 2^29 / 7 by 3/7, so the product overstates ``g / 7`` by ``3g / (7 * 2^29)``. That is less than 1/7 for every group below 2^29 / 3, and the fraction of ``g / 7`` is at most 6/7, so the integer part is exact for all 26-bit groups. The remainder ``g % 7`` gives the columns. Stage 1 reduces the partial products to two rows in carry-save form, and stage 2 adds them with a parallel-prefix adder whose nodes each drive at most two nodes ("Fast problem-size-independent parallel prefix circuits", Introduction).

The parity-cache index is ``g[7:0]``. Consecutive groups therefore take consecutive lines, and the 256 lines of a channel cover 64 KB of data sectors. The tag RAM holds the row and parity column of the line's group instead of ``g[25:8]``, because together they name the group exactly and give the address of its write-back.

Units
-----

Every unit is one module in its own file. The micro-architecture of the ECC channel is given in ECC channel.

.. list-table:: Top level
   :header-rows: 1

   * - unit
     - module
     - function
   * - port registers
     - ``shell_ports``, ``reg_slice``
     - a two-entry register slice on every bus port of both channels
   * - bypass
     - ``shell_bypass``
     - with ECC off, turns each request into one burst at its ECC-off place and returns read data as the response
   * - clamps
     - ``iso_clamp``
     - one kit AND gate for each partition output
   * - configuration registers
     - ``shell_cfg``
     - serves configuration reads and writes in both modes, holds ``CTRL`` and drives the flush and BIST pulses
   * - response merge
     - ``shell_rsp``
     - makes configuration replies, write acknowledgements with ECC off and the answers to requests lost in a partition reset, and takes turns with the partition's responses or the bypass read data
   * - channel guard
     - ``shell_guard``
     - after a partition reset, completes the write commands owed their data and drops the read data of commands issued before the reset
   * - reset and isolation-enable registers
     - in ``iecc``
     - register ``rst_n``, ``pwr_ecc_rst_n`` and ``pwr_iso_en``
   * - clock gate
     - ``clock_gate``
     - wraps ``ICGx1_ASAP7_75t_R``, with the test enable on ``scan_en``

.. list-table:: Partition
   :header-rows: 1

   * - unit
     - module
     - function
   * - ECC channel
     - ``ecc_channel`` (``u_ch0``, ``u_ch1``)
     - one for each DRAM channel, with the units below
   * - memory BIST
     - ``ecc_mbist``
     - March C- on all ten macros through the wrappers' test ports
   * - SRAM wrappers
     - ``sram_256x128``, ``sram_256x32``, ``sram_64x256``, ``rf_64x64``
     - the only path from logic to a macro, with the BIST multiplexers

.. list-table:: ECC channel
   :header-rows: 1

   * - unit
     - module
     - function
   * - address remap
     - ``ecc_remap``, ``prefix_adder``
     - row, data column, parity column, slot, index and line tag, over two stages
   * - codec
     - ``ecc_encode``, ``ecc_decode``
     - Hsiao (72,64) encoding of four words, and the syndrome, correction and flags over two stages
   * - parity cache
     - ``ecc_pcache``
     - valid and dirty bits, tag lookup, line buffer, write-back register, in-flight table, fill buffers and the flush walk
   * - read-modify-write merger
     - ``ecc_rmw``
     - holds each partial write until its old sector returns, then merges the bytes into the corrected old data
   * - pairing queue
     - ``ecc_pairq``
     - ``PAIRQ_DEPTH`` channel bursts and their write data, issued oldest first among those that may go, with each parity read ahead of the bursts that dispatch on its line while the line is in flight, and the hold of a partial write whose parity line is in flight
   * - read tracker
     - ``ecc_rdtrack``
     - the fabric tag and parity slot of every outstanding data read and old-sector read, indexed by the command tag
   * - response merge
     - ``ecc_rsp``
     - the acknowledgement queue, and read data and acknowledgements onto one response stream

The engine chooses the command tags. It uses the tag of returning read data to route it as data for a read, a parity fill or the old data of a merge. It relies on the controller's order only between a parity read and the data reads issued after it.

``PAIRQ_DEPTH`` is the block's size parameter. It sets how far the pairing queue looks ahead, not the peak rate. ECC channel (Capacities) gives the size of every other table of a channel, and a request waits in cycle 2 while a resource that it needs is taken.

Always-on shell
---------------

Every bus port of both channels has a two-entry register slice (``reg_slice``), a head register and a skid register. Each of the two loads through its own clock gate, and the head takes either the input or the skid register through one AND-OR gate a bit. The slice's ready output is a register. The request slice sorts each request into a lane as it is captured (configuration, bypass or partition), and the read-data slice into the partition or bypass lane. A request that waits at the head of the slice holds the one behind it.

The bypass multiplexers are AND-OR gates, one a bit. The partition's side is enabled by the channel's partition-lane select, and the bypass side by the valid of the bypass lane, which is never set while the partition has the lanes. The partition has a channel's lanes while isolation is off and ECC is on, and while it still owes bursts (see the channel guard below). The command and write-data registers then take the clamped partition outputs, and otherwise they take the bypass request. Their partition lanes are ready only while isolation is off, so the partition's bursts wait under isolation.

The shell marks a channel's partition as holding work when, with ECC on, its work flag (``ctl_work``) is high in the last cycle before the clamps close, or when a flush is sent to it under isolation with ECC on. The work flag counts a parity fill only while its read is queued in the channel, so a fill whose read is at the controller, or whose data the channel has taken, does not by itself set the mark. Under isolation the channel guard holds the port while that read is at the controller. A flush sent in the last cycle before the clamps close also counts as work, because the walk starts at the next edge. The mark clears when a partition reset starts, or once isolation is off and the idle flag reads idle. While it is set, the partition keeps the channel's lanes once isolation drops, and with ``ECC_EN`` clear the channel's request port accepts nothing, under isolation as well. A bypass burst therefore never reaches the controller ahead of a burst that the partition queued before ``ECC_EN`` was cleared under isolation, while a partition that was idle as isolation rose leaves the bypass open.

The response merge of each channel keeps a vector of 256 bits, one for each fabric tag. A bit is set when the partition takes a request with that tag and cleared when the partition answers it. After a partition reset, the merge answers every tag still set with the lost-request response of Interface (Resets), one tag at a time, and the partition lane of the request register waits until the vector is empty. Configuration replies and the write acknowledgements of ECC off go through an eight-entry queue, whose entry is reserved when the request is taken. The queue and the lost-request answers take turns with the main source, which is the partition's responses with ECC on and the bypass read data with ECC off.

The channel guard counts at the controller pins. It counts the partition's read commands that the controller has taken on ``mcN_cmd`` and not yet answered on ``mcN_rd``, and the write-data register counts the write commands that the controller has taken ahead of their beats. The guard also counts what the partition owes: its write commands that have entered the command register ahead of their beats, and its reads that have entered it and whose data it has not yet taken. Both counts hold across isolation and clear when a partition reset ends. While either is not zero, the controller-side registers hold the partition's entries alone, because the request port accepts nothing while a request would take the bypass path. While the partition is in reset with ECC on, or while it is owed, the shell discards the partition's commands, beats and read data that are still in its controller-side registers, so a command that the controller has not taken is never issued. Each entry of the command register carries its source, and every read beat goes to the partition's lane while a read of the partition is outstanding, also under isolation. The guard drops read beats from the start of the reset until no read of the partition is outstanding. Once the reset ends, it sends one zero-mask beat for each owed write command. The partition and the bypass are kept off the command and write-data registers until the guard has put its last zero-mask beat into the write-data register and every old read has returned. A new command can then reach the controller before those beats, which keep their place in the beat order.

Request pipeline
----------------

A request goes through the stages below. Cycle 0 is the cycle in which the request stands at the head of the request port register and is transferred to the channel at its end.

.. list-table:: Request pipeline
   :header-rows: 1

   * - cycle
     - level
     - work
   * - 0
     - top, then partition
     - request in the port register. Configuration requests are served here and go no further. The channel makes the first remap step.
   * - 1
     - partition
     - remap division
   * - 2
     - partition
     - arbitration and waits. The operation that goes on reads the tag RAM and takes its resources.
   * - 3
     - partition
     - tag RAM output registered, and the parity data read
   * - 4
     - partition
     - tag compare, valid, dirty and in-flight state, and the parity data captured with forwarding
   * - 5
     - partition
     - dispatch

Only cycle 2 stalls, so every condition that can stop an operation is decided there. Merged writes, fills and cleans enter the pipeline in cycle 2 as operations of their own, and every change of the parity cache is made by an operation at dispatch. ECC channel (Request pipeline) gives the arbitration, the waits and the resources that cycle 2 decides.

At dispatch each request type goes its own way:

- A read enters the tracker, with its slot on a hit, and its data burst enters the pairing queue.
- A full write is encoded, its slot goes to the line buffer, and its data burst enters the pairing queue.
- A partial write enters the merger, and the read of its old sector enters the pairing queue.
- A miss allocates the line and marks it in flight. It queues a parity read ahead of the bursts that need it, and a write-back of the victim if the victim is dirty.

Read-return pipeline
--------------------

Channel read data returns through the stages below. The cycle is counted from the edge that transfers the data on ``mcN_rd``.

.. list-table:: Read-return pipeline
   :header-rows: 1

   * - cycle
     - level
     - work
   * - 0
     - top
     - read data captured in the port register
   * - 1
     - partition
     - tracker lookup by tag, and the syndrome
   * - 2
     - partition
     - correction and flags into the partition's output register
   * - 3
     - top
     - isolation clamp, bypass select and the response port register

The response is valid in cycle 4 on an uncontended parity-cache hit, one cycle inside the limit that Interface (ECC path) states.

Parity cache
------------

Each channel has 256 direct-mapped lines of one 32-byte parity sector. A line holds eight 32-bit slots, and slot ``s`` holds the four check bytes of data sector ``s`` of the group. Slots 0 to 3 are in one 256x128 macro and slots 4 to 7 in the other. The 256x32 macro holds the row and parity column of each line. The valid and dirty bits of every line are flip-flops, cleared by either reset and by the BIST, so the tag RAM's contents never matter until a line is allocated. The tag RAM is read by every operation except a fill, and written only on allocation.

The line buffer holds the one parity line being updated. Slot writes and fills to that line merge into it at one per cycle. A write or fill to a different line moves the buffer into the write-back register and loads the new line from the operation's own lookup. The write-back register writes each changed half to its macro at the next edge, and that edge is taken from the requests, so every write-back drain costs one cycle. A read or partial write reads only the half that holds its slot, unless its index may hold a dirty victim. Every other operation, writes included, reads both halves.

These rules keep the cache state exact between the pipeline stages:

- An operation in cycle 4 compares its index with the two operations that dispatch after its tag read, and takes their newer tag, valid, dirty, in-flight and written-slot state. A line is therefore allocated once, and a dirty bit is never missed.
- An operation takes its parity data from the line buffer or the write-back register when either holds its line, once in cycle 4 and again at dispatch. A victim is taken from the line buffer when the buffer holds it.
- The in-flight table holds every line with a fill outstanding, and every lookup checks it. The check against every entry is made in cycle 4. A partial write whose parity line is in flight is held in the pairing queue from its dispatch, before its old-sector read can issue, until the fill has merged.
- A fill merges under the line's written-slot mask, so slots written since the allocation survive. A read on a line in flight takes its slot from the line if the slot was written since the allocation, and from the raw fill otherwise, as decided at dispatch.
- A miss on an index whose line is in flight waits until the fill has merged.
- A request to a sector that has a merge pending, or to another line of that sector's index, waits until the merged write has left cycle 2. A line with a merge pending is therefore pinned, and a merged slot never lands in a line of another tag.
- A request to a group whose write-back is still queued waits until the write-back has gone to the command register.
- No burst passes an older burst to the same column when either is a write. A burst whose operation dispatches while its line is in flight does not pass the line's parity read, whatever their ages.

ECC channel (Waits in cycle 2) gives the exact conditions, and ECC channel (Protocol model decisions) the rules that the message model fixed.

A flush walks the 256 indices of each channel, and writes back and invalidates every dirty line. With ``ECC_EN`` clear, the shell drops the write-backs at the controller ports, so the dirty lines are invalidated and nothing is written. It walks again while any line is dirty, so a line that was in flight or pinned during one walk is cleaned by a later one.

If the old sector of a partial write has an uncorrectable word that the mask does not fully overwrite, that word is written with the poison check byte of Interface (Check code), and the write's response flags it.

Macro port cycles
~~~~~~~~~~~~~~~~~

The parity macros are single-port, and the register file has one read port and one write port. ECC channel (Macro port schedule) counts the port cycles of every operation. Every operation except a fill reads the tag RAM, so a channel accepts at most one request a cycle. The tag write of an allocation and every write-back drain each take one cycle from the requests.

Reads therefore run at one a cycle, and so do full writes to one line with reads of any resident lines between them. Full writes that each go to a different line change the buffered line every time and run at one every two cycles. Interface (ECC path) gives these rates as the outside sees them. ``+test=stream`` measures the first, ``+test=mixed`` checks the second and ``+test=wstream`` measures the third.

Memories
--------

All ten macros are in the partition, five in each channel, each behind a wrapper that adds the BIST multiplexers.

.. list-table:: Macros of one channel
   :header-rows: 1

   * - use
     - macro
     - wrapper
     - size (um)
     - count
   * - parity data, slots 0 to 3 and 4 to 7
     - ``fakeram_256x128``
     - ``sram_256x128``
     - 16.72 x 84.0
     - 2
   * - row and parity column of each line
     - ``fakeram7_256x32``
     - ``sram_256x32``
     - 8.36 x 42.0
     - 1
   * - merge data
     - ``fakeram7_64x256``
     - ``sram_64x256``
     - 33.25 x 46.8
     - 1
   * - merge byte masks, rows and data columns
     - ``fakeregfile_64x64``, two ports, both on ``clk``
     - ``rf_64x64``
     - 8.36 x 28.0
     - 1

The ten macros take 9,900 um2. Each has all its signal pins on one long edge, on M4. The merge data macro and the register file are addressed by the merge's tracker entry, so each uses 16 of its 64 entries.

The simulation models are the project's own, under ``rtl/models/``, with the kit's pin names. The kit ships only an empty stub for ``fakeram7_64x256``, its register-file model has the wrong ports, and its single-port model ORs the write data into the word. In the project's models, a single-port macro reads the old word and writes the new one at the same edge, and its read data holds while ``ce_in`` is low. The register file writes under its bit mask and reads the old word when both ports meet on one address.

The macros' Liberty is typical only, so every timing and power figure that rests on it is an estimate. After the derates under Budgets, a macro's clock-to-output is about 340 ps at SS (an estimate). A macro read therefore feeds only a short compare or multiplexer before the next register.

Clocking
--------

The block has one clock, ``clk``, and one clock port.

.. list-table:: Clock
   :header-rows: 1

   * - item
     - value
   * - period in ``ecc_on`` and ``ecc_off``
     - 1.25 ns (800 MHz)
   * - period in ``shift``
     - 10 ns (100 MHz)
   * - uncertainty
     - 30 ps for setup, 8 ps for hold
   * - on-chip variation
     - 5% early and late, on cells and nets
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS, and FF at 0.77 V
   * - skew between register clock pins of one level
     - at most 62.5 ps (5% of the period) at every corner

Clock gates are the integrated cell ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, and they gate only wide registers that load on an enable, such as the head and skid registers of every port slice. The test enable is ``scan_en``, so every gated register is clocked during shift. A gate's enable must arrive ahead of the gate's clock, which came up to 200 ps before the registers' clock in run P3, so the gates of the pairing queue's free slots and entries and of the merger's write register open while an operation is on offer in cycle 2, before cycle 2 decides. A free slot or entry that loads and is not taken holds nothing, and the write register is read only while its valid flag is set. Before the clock tree is built, the flow splits every gate that drives more than 32 registers into copies, one a cluster of nearby registers, so that each copy's own tree is shallow and its clock arrives late. Each level builds its own clock tree, and a project script times the two levels flat, because sign-off times the top against the partition's Liberty.

The skew limit comes from the budgets around it. Placement may end 5% of the period short of setup, and the tree must not take more than that again, so the skew between any two registers of a level stays within 62.5 ps. The 30 ps setup uncertainty covers jitter and the tree's local variation on top of it. On the hold side, a skew at the limit is about three times a flip-flop's clock-to-output at FF, so the scan chains are stitched clock group by clock group (the registers under one gate copy, or on the free clock), and neighbours on a chain share a branch of the tree. The tree builder balances its branches only coarsely, so after routing a skew ECO swaps cells of each level's tree for their threshold-voltage twins, which have the same footprint and pins, until the skew at SS is within 55 ps; the 7.5 ps left of the limit are for FF, which the ECO does not read (``scripts/eco_skew.tcl``). ``make measure`` holds each level's skew to the limit.

The tree builder is given only registers and clock gates. The SRAMs' clock pins and the partition's clock pin come off the clock net before the tree is built, because the builder would otherwise put them, with every clock gate, on a macro tree of its own and delay the register tree behind it. After the tree, each SRAM clock pin goes onto the nearest leaf of the register tree, or one level up where that is nearer the registers' mean arrival. At the top, the partition's clock pin goes onto the tree net whose arrival plus the partition's insertion delay (the mean of the earliest and latest internal clock path of its slow timing view) is nearest the top registers' mean arrival; where the top's tree is the shorter, delay buffers go in at the root of the top's tree instead (``scripts/post_cts.tcl``).

Resets
------

Both resets are synchronous to ``clk``, because no ASAP7 scan flop has an asynchronous reset. Every flip-flop has a synchronous reset or none. Control state (valid bits, counters, state machines) is reset, and datapath registers that a valid bit qualifies are not.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - registered
     - clears
     - minimum length
   * - ``rst_n``
     - once in the top, then a second stage for the top's logic and, through the partition's reset register, for the partition
     - both levels
     - 2 cycles
   * - ``pwr_ecc_rst_n``
     - once in the top, then in the partition's reset register
     - the partition alone
     - 2 cycles

Interface (Resets) gives when each reset acts and what it does at the ports. Always-on shell gives how the top answers the requests that the partition held at a partition reset, and how the channel guard clears the controller ports.

Modes
-----

Each level is timed in the modes below. The partition has only ``ecc_on`` and ``shift``, because it is unpowered in ``ecc_off``.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - case analysis
     - use
   * - ``ecc_on``
     - ``scan_en`` 0
     - ECC traffic
   * - ``ecc_off``
     - isolation-enable register 1, ``scan_en`` 0
     - bypass traffic with the partition unpowered
   * - ``shift``
     - ``scan_en`` 1
     - scan shift

The isolation-enable and ECC-enable registers change while ``clk`` runs at its functional period, because ``pwr_iso_en`` is sampled every cycle and a ``CTRL`` write takes effect for the next request. ``ecc_on`` therefore leaves both registers free, and their fan-out to the clamps and the bypass multiplexers is timed at that period. The constant of ``ecc_off`` sits on the output of the isolation-enable register, not on ``pwr_iso_en``, so the path from ``pwr_iso_en`` to its register stays timed in both functional modes and the port's 680 ps budget is checked. The bypass is selected while the isolation-enable register is set or ``CTRL.ECC_EN`` is clear. The request register sorts a request by the value that the isolation-enable register takes at the edge that accepts it, so ``pwr_iso_en`` also reaches the lanes of the request register in the same cycle.

Switching ECC off and on
------------------------

ECC is switched by configuration and by the chip's power controller, never with traffic in flight. DRAM contents are not kept across a switch, because the two maps differ.

To switch ECC off:

1. Stop traffic on both channels.
2. Write ``CMD.FLUSH``.
3. Wait until ``STATUS`` shows both channels clean.
4. Write ``CTRL`` to 0.
5. Raise ``pwr_iso_en``. The clamps close from the first edge that samples it high.
6. Drop VDD_ECC after that edge.

To switch ECC on:

1. Raise VDD_ECC with ``pwr_ecc_rst_n`` low.
2. Once VDD_ECC is stable, keep ``pwr_ecc_rst_n`` low for at least its minimum length with ``clk`` running, so that the partition's outputs are idle before the clamps open.
3. Drop ``pwr_iso_en``.
4. Release ``pwr_ecc_rst_n``.
5. Write ``CTRL.ECC_EN``.

Scan
----

Scan is mux-D with the kit's ``SDFH`` flops, stitched in placement order. Each chain has about 1,000 flops. Chains 0 to 5 are in the top level and chains 6 to 29 in the partition, and no chain crosses the domain boundary. At 100 MHz a chain loads in about 10 us. ``SDFHx1`` has only a QN output, so a chain inverts at every flop.

The isolation-enable register is itself a scan flop. Its shifting value would clamp the partition's scan outputs during shift, so the clamps are held open while ``scan_en`` is high. Scan therefore needs VDD_ECC up.

Memory BIST
-----------

Writing ``CMD.BIST`` runs a March C- test on all ten macros at once. ``ecc_mbist`` drives one test bus to the five wrappers of each channel. The test bus writes or reads one word of every macro at an address, with every bit of the word at one value, and the wrapper compares the read word with the expected value in the next cycle and keeps a sticky fail flag. A 64-word macro ignores addresses of 64 and above. March C- makes ten accesses to each of 256 addresses, which sets the run time that Interface (Memory BIST) gives. While the test runs, each channel holds its ``req_ready`` low, clears every valid and dirty bit, and empties its line buffer and write-back register. The shell holds ECC requests in the partition lane of the request register, and the request port stays open for configuration requests, so you can poll ``STATUS`` during the test. A configuration request that arrives behind a held ECC request on the same channel waits with it. The results stand in ``STATUS``.

Floorplan
---------

The die is a rectangle of about 2:1 with the long edge north. Its first size came from the flop inventory of the units above (port registers, pairing-queue data, pipeline stages, tracker and line buffers).

.. list-table:: Die derivation (estimate)
   :header-rows: 1

   * - item
     - value
   * - flip-flops
     - about 16,000 at 0.36 um2 a scan flop, 5,760 um2
   * - other cells
     - about 34,000 at about 0.08 um2, 2,720 um2
   * - cells
     - 8,480 um2, taken as 9,000 um2 because the clock tree and timing repair add cells after synthesis
   * - macros
     - 9,900 um2
   * - utilization of the core by cells and macros
     - 52%
   * - core
     - 36,350 um2, about 270 um by 135 um

The first outline was drawn from the first synthesis and from this inventory. The clock tree and the hold repair then added cells, and the partition ended at 54.8% (run P5). The outline is now drawn from the area that each level holds after its tree and repair, measured in runs P5 and T5, by ``make floorplan-size``.

.. list-table:: Outline from measured area
   :header-rows: 1

   * - item
     - partition ``iecc_ecc``
     - top ``iecc``
   * - cells and macros after the tree and repair
     - 30,440 um2
     - 35,183 um2 over both levels
   * - core
     - 365.688 um by 160.11 um, 52.0% used
     - 367.848 um by 183.6 um, 52.1% used
   * - die
     - 367.848 um by 162.27 um, 59,691 um2
     - 372.168 um by 187.92 um, 69,938 um2
   * - die-area goal
     - at most 59,700 um2
     - at most 70,000 um2

The margins alone add about 2,400 um2 to the top's die, so at exactly 2:1 a 52% core would exceed its goal by 60 um2. The script therefore takes rows off the core until the die meets its goal, and the top's core ends at 52.1%. The strip takes the rest of the top's core, 20.25 um, and holds the shell's 4,743 um2 at 64%.

Regions
~~~~~~~

An always-on strip runs the full width along the north edge. It is at least 15 um tall. It holds the port register slices, clamps, bypass multiplexers and configuration registers, bit-sliced under their pins.

The partition fills the rest of the core. Channel 0 is in the west half and channel 1 in the east half, mirrored. Each channel's five macros stand on the south edge of its half in pairs that face each other pin to pin across a logic channel at least 10 um wide. The two 256x128 macros stand at the outer corner, flush with the core edges, with the line-update logic between them. The 256x32 faces the 64x256 across the lookup and merge logic, and the register file stands beside the 64x256. The macro row is about 110 um wide and 84 um tall in each half. The pairing queue and the read-return logic sit above the macros, under the north pins.

Pins
~~~~

Every bus pin is on the north edge, because the block sits beside a reused channel controller and follows its pin order. The clock, reset, power-control and scan pins stand on the same edge. The top level has 2,475 signal pins and the partition 2,470 (``flow/pin_order.txt``). The pin order has 2,496 slots, which are spread evenly over the top's core width less 1 um at each end, about 0.147 um apart in the current outline. The pin layer turns from M3 to M5 to M7 slot by slot, so each layer's pins stand about 0.44 um apart.

Channel 0's pins are in the west half and channel 1's in the east half. Within a channel, each of the 32 byte lanes holds its four data bytes side by side, in the order request data, write data, read data, response data. Address, tag, mask, flags and handshakes stand between the lanes at the middle of each half. The clock, reset, power-control and scan pins stand at the middle of the edge, between the two channels. The partition's north pins line up under the top-level pins they connect to, so each wire runs straight down through the strip.

The partition's pins lie on its own M3, M5 and M7 tracks, and both levels lay their tracks from the same offsets, so the partition's origin stands on a multiple of the three pitches (0.576 um) at the top. The top's placement script takes the floorplan's origin down to that step, from 2.16 um to 1.728 um; off it, the top's router finds no access to some of the partition's pins.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7 at both levels. The partition's grid runs from M1 to M7, and its supply pins are its M7 straps. Its M5 straps are 0.12 um wide and its M6 straps 0.16 um wide, both at a 3.24 um pitch. Every strap stands on a via stack from each M2 rail of its net, and the stack blocks M3 under the strap, so the straps are the narrowest legal width at the widest pitch that holds the partition's share of the drop (run G2). The grid has 50,966 such stacks. The top level builds the M8 and M9 mesh over the whole die, and the VDD and VSS grid of the strip. The top joins the partition's VSS to its own in metal.

Bumps are on a 50 um pitch. The north row, over the strip, carries VDD and VSS. The other rows carry VDD_ECC and VSS, alternating. The bump points are the top level's power sources. The partition's sources are the points where the top's M8 straps cross its M7 straps, because current enters the partition there. The power density is about 2 W/mm2 (an estimate).

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1

   * - budget
     - value
     - derivation
   * - static IR drop
     - 1.2% at the top, 1.2% in the partition, on each supply at the workload's power
     - The requirement is 3% at 1.25 times the power of the partial-write storm. Static drop is linear in current, so that is 2.4% at the storm's own power, which is the power that sign-off measures. Macro power is scaled alike, to 4.8 mW for each 256x128 or 64x256 and 1.6 mW for each smaller macro. The drops of the two levels add, so 2.4% is split between them, evenly. The top's share is carried on M8 and M9, which carry no signal, while the partition's share sets the M5 and M6 straps that its signals route between. A 0.6% share put those straps at a 2.16 um pitch over a quarter of M5 and a third of M6 (run G1), so the partition takes half. The early IR estimate checks both shares at the first placement.
   * - placed cells
     - 50,000 over both levels
     - ``PAIRQ_DEPTH`` is the only lever, 16 planned and 12 to 24 accepted. It is set once after the first synthesis to bring the count nearest 50,000. Sign-off's cell limit of each level is twice its estimate.
   * - SLVT cells
     - at most 28% of cells
     - measured by a project script
   * - placed setup at SS
     - worst slack of -62 ps or better (5% of the period) by the end of the trial netlist
     - with scan flops, clock gates, on-chip variation and uncertainty in
   * - macro derates
     - delays 50% late at SS and 30% early at FF, setup and hold times 50% up at SS and 10% up at FF
     - The macros have only a typical view, and sign-off's 10% derate on such a view would hide about 100 ps of clock-to-output at SS. The kit's cells run 1.4 to 1.5 times their typical delay at SS and about 0.7 times at FF, so the SDC derates the macros towards each corner, with this reason beside the command. A delay derate leaves the checks at the macro inputs at their typical values, so the SDC scales those too, and never down.

Figures set at the first synthesis
----------------------------------

The first synthesis (run P1 in runs/, ``PAIRQ_DEPTH`` 16) gave 141,497 cells in the partition and 22,615 in the shell, far above the estimate of 50,000 over both levels. The pairing queue costs about 1,180 cells an entry in each channel, so no accepted depth comes near 50,000, and the smallest, 12, comes nearest. ``PAIRQ_DEPTH`` is therefore 12. At that depth every testbench run passes with the same rates as at 16 (reads 1,000, full writes to different lines 500 and the mixed stream 1,000 per 1,000 cycles), because the write-data slots stay at eight. The remaining excess comes from the storage that the channel needs at one request a cycle (queue write data, tracker, forwarding and line buffers), and the two-entry slice on every shell port.

.. list-table:: Figures from the first synthesis
   :header-rows: 1

   * - figure
     - value
     - run
   * - cells at synthesis, partition and shell
     - 141,497 and 22,615
     - P1, ``PAIRQ_DEPTH`` 16
   * - ``PAIRQ_DEPTH``
     - 12
     - chosen from P1
   * - die outline
     - 362.88 x 183.6 um, always-on strip 20.25 um
     - from P1 by ``scripts/floorplan_size.py``

Verification
------------

The self-checking testbench is written from Interface and this document, and Testbench (``tb/README.rst``) describes it. Its runs are ``+test=workload`` (the partial-write storm, with both channels at full offered rate, half the writes partial and half the parity lookups missing, which also gives the activity for power), ``stream``, ``wstream``, ``mixed``, ``hazards``, ``errors``, ``bypass``, ``config``, ``reset_ecc``, ``reset_all``, ``reset_both`` and ``random``. The protocol between the parity cache, the merger and the pairing queue is model-checked in Murphi by two models, a message model (``models/iecc_messages.m``) and a pipeline model (``models/iecc_pipeline.m``), which ``make model`` runs. Protocol models gives what the models check, what they leave out and what they found.

The project's own checks are the floorplan check (``make check-floorplan``), the flow gate after global placement, the early IR estimates of both levels, the SBY proofs of the codec and the remap (``make prove``, on z3 and abc pdr, about 20 minutes), the unit test of the SRAM wrappers and the memory BIST on RTL, the four-state reset simulation of the RTL (``make xprop-rtl``, in CI), and on the layout of both levels the scan flush through every chain (``make scan-flush``), the four-state switch-off and switch-on simulation (``make xprop-netlist``), the BIST on all ten macros (``make bist-netlist``), the measurements of utilization, clock skew, insertion delay and the Vt mix (``make measure``) and flat timing across both levels (``make flat-timing``). ``make checks-bad`` runs each of these on its bad inputs, which must fail. ``make signoff`` rebuilds both levels to GDS and runs sign-off and all of these. Design review lists each finding against the plan with the test or run that covers it.

RTL freeze
----------

The RTL is frozen at commit 9896b8c. The changes before it are those that the clock-tree runs called for (run P3) and the qualified write-gate enable that the four-state RTL run called for. A later RTL change needs a reason from a report, a review or a failing test, and its commit names that reason. The changes since the freeze are the request port's stall prediction in the ECC channel, the partition's controller lanes and read-data steering under isolation, the STATUS clean bits, the closed request port and partition reset over bursts that the partition still owes under isolation, and the request port closed with ``ECC_EN`` cleared under isolation while the partition still holds work from before isolation, judged on the channel's work flag, which shows the same cycle, and the request register's sort by the isolation after the edge that accepts a request (Design review, R35 to R38, R42 and R44), each with a testbench case that fails without it.

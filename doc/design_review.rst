Design review
=============

The plan in Specification was checked against the requirements before any design work. Each finding below was shown with a concrete case, and each has a fix in the plan and a test or run that covers it. The testbench is being written, so none of its runs exists yet. The scan flush simulation and the four-state simulation are not written yet.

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
     - Every request checks the in-flight table. A fill merges under a written-slot mask, and reads that wait on a fill take their slot from it.
     - pipeline model, ``+test=hazards`` (being written)
   * - R2
     - function
     - Reads of 0x500 and 0x520 one cycle apart both miss, because the tag is read in cycle 3 and written in cycle 5, so two fills and two write-backs are queued. A write that dirties a line in cycle 5 is missed by a read one cycle behind it, which then evicts the line as clean.
     - Each request compares its index with the two requests ahead of it and takes their newer tag, valid, dirty and in-flight state.
     - pipeline model, ``+test=hazards`` (being written)
   * - R3
     - function
     - A read that follows writes to lines 5 and 6 takes line 5's slot from the macro while the newer copy is on its way to the macro and no longer in the line buffer. A victim write-back can also miss slots still in the buffer.
     - A write-back register holds the half being written. Reads forward from it and from the line buffer, and a victim is taken from the buffer when the buffer holds it.
     - pipeline model, ``+test=hazards`` (being written)
   * - R4
     - function
     - A partial write's old-sector read is outstanding when a miss on the same index evicts its line. The merged slot then lands in the new line of another tag, or the old line's DRAM parity is never updated.
     - A line with a merge pending is pinned, and a miss on its index waits until the merged slot is written.
     - message model, including deadlock, and ``+test=hazards`` (being written)
   * - R5
     - rate
     - Single-port macros cannot serve a read and a write to a new line in one cycle. The mix R, W(C), R, W(E) at one request a cycle needs three port cycles of one macro in two cycles.
     - Valid and dirty bits are flip-flops, the tag RAM is written only on allocation, a read reads one half, and a write-back register drains changed halves in idle cycles. Specification states which mixes run at one request a cycle.
     - ``+test=stream``, ``+test=wstream``, ``+test=mixed`` (being written)
   * - R6
     - function, sign-off
     - The tag macro is never cleared, so after power-up or a partition reset the first lookup reads unknown or stale valid bits and decodes with the wrong slot.
     - Valid and dirty bits are flip-flops cleared by either reset, so the tag RAM's contents are masked until allocation.
     - four-state switch-off simulation of the final netlist (not written yet), and ``+test=reset_ecc``, ``+test=reset_all``, ``+test=reset_both`` (being written)
   * - R7
     - function
     - With ECC off, a write or a configuration read gets no response, because write acknowledgements and configuration replies come only from the unpowered partition.
     - The top level's response merge makes configuration replies always, and write acknowledgements with ECC off, and takes turns with the bypass read data.
     - ``+test=bypass``, ``+test=config`` (being written), and the four-state switch-off simulation of the final netlist (not written yet)
   * - R8
     - function
     - A partition reset in mid-traffic leaves a write command owed its data, so the controller stalls, and a reused command tag meets the stale read data of a command issued before the reset.
     - The channel guard completes owed write data with a zero-mask beat and absorbs the read data of commands issued before the reset. Interface states the outcome of fabric requests that the partition held.
     - ``+test=reset_ecc``, ``+test=reset_both`` (being written)
   * - R9
     - function
     - A partial write whose old sector has an uncorrectable word that the mask does not fully cover is re-encoded as clean, so the error becomes silent.
     - That word is written with a poison check byte that decodes as uncorrectable, and the write's response flags it.
     - ``+test=errors`` (being written)
   * - R10
     - function
     - The row ``g / 7`` reaches 9,586,980, which needs 24 bits. With a 23-bit row, address 0x3_8000_0000 aliases address 0.
     - ``mcN_cmd_row`` is 24 bits wide.
     - ``+test=random`` with the sectors 0x1BFFFFFF, 0x1C000000 and 0x1FFFFFFF (being written)
   * - R11
     - sign-off
     - The partition, fed from the bump points through a grid that ends at M7, drops about 7.8% against its share of 0.6%.
     - The partition's power sources are the points where the top's M8 straps cross its M7 straps. The bumps feed the top.
     - early IR estimate at the first placement of both levels, and signoff's ir check at both levels
   * - R12
     - sign-off
     - Case analysis on ``pwr_iso_en`` defines both functional modes, so the port's 680 ps budget is never timed.
     - The mode constants sit on the outputs of the isolation-enable and ECC-enable registers, so the port stays timed in ``ecc_on`` and ``ecc_off``.
     - signoff's timing check at the top level, early and full
   * - R13
     - milestone
     - About 16,000 flip-flops make the cell area about 9,000 um2, not 7,500 um2, so a core of 260 um by 130 um sits near 56% utilization.
     - The outline is drawn from the first synthesis and the flop inventory, near 270 um by 135 um.
     - floorplan check (CI), utilization
   * - R14
     - milestone
     - Two 256x128 macros and one 256x32 stacked at the outer edge need 210 um of height in a partition about 115 um tall.
     - The five macros of each channel stand on the south edge in pairs that face each other pin to pin across a logic channel.
     - floorplan check (CI), macro orientation, pin edges and channels
   * - R15
     - function
     - In shift mode the isolation-enable register is a scan flop, so its shifting value clamps the partition's scan outputs and the chain flush fails.
     - The clamps are held open while ``scan_en`` is high.
     - scan flush simulation through every chain of both levels (not written yet)
   * - R16
     - margin
     - The macros' Liberty is typical only, and the kit's cells are 1.4 to 1.5 times slower at SS, so sign-off's 10% derate hides about 100 ps of macro clock-to-output.
     - The SDC derates the macros by 50% late at SS and 30% early at FF, with the reason beside the command.
     - signoff's timing check with the project's SDC

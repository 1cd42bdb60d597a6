ECC channel
===========

An ECC channel (``ecc_channel``, instances ``u_ch0`` and ``u_ch1`` of the partition) serves one DRAM channel with ECC on. It turns each fabric request into data bursts and parity bursts toward the controller, keeps 256 parity sectors in its parity cache, checks and corrects the read data, and merges partial writes with the corrected old data. This page gives how the channel is built and the rules that keep its state exact. What you see at the block's ports is given in Interface.

Units
-----

.. list-table:: Units of a channel
   :header-rows: 1

   * - unit
     - module and instance
     - function
   * - address remap
     - ``ecc_remap`` (``u_remap``)
     - row, data column, parity column, slot, index and line tag of a sector
   * - encoder
     - ``ecc_encode`` (``u_encode``)
     - check bytes of every write that enters the pipeline
   * - decoder
     - ``ecc_decode`` (``u_decode``)
     - syndrome, correction and flags of returning data
   * - parity cache
     - ``ecc_pcache`` (``u_pcache``)
     - valid and dirty bits, tag lookup, line buffer, write-back register, in-flight table, fill buffers and the three parity macros (``u_pcache/u_data_lo``, ``u_pcache/u_data_hi``, ``u_pcache/u_tag``)
   * - merger
     - ``ecc_rmw`` (``u_rmw``)
     - merges pending, byte merge and the two merge macros (``u_rmw/u_data``, ``u_rmw/u_mask``)
   * - pairing queue
     - ``ecc_pairq`` (``u_pairq``)
     - queued bursts, their order, the pick, and the command and write-data outputs
   * - read tracker
     - ``ecc_rdtrack`` (``u_rdtrack``)
     - fabric tag and parity slot of every outstanding data read
   * - response merge
     - ``ecc_rsp`` (``u_rsp``)
     - acknowledgement queue and the response output register

``ecc_channel`` itself holds the request pipeline registers, the cycle-2 arbiter and the read-return path.

Capacities
----------

.. list-table:: Capacities of a channel
   :header-rows: 1

   * - item
     - number
   * - queued bursts (``PAIRQ_DEPTH``, 12 to 24)
     - 12
   * - write-data slots of the pairing queue
     - ``PAIRQ_DEPTH / 2``, and at least 8
   * - outstanding data reads, reads and old-sector reads together
     - 32
   * - merges pending
     - 16
   * - in-flight table entries (fills outstanding)
     - 8
   * - fill buffers
     - 2 parity sectors
   * - acknowledgements waiting for the response port
     - 32

A request waits in cycle 2 while the resource it needs is taken. Reads run at one a cycle while the controller returns each read's data within about 22 cycles of the edge that transfers its command on ``mcN_cmd``, because no more than 32 reads are then outstanding.

Operations
----------

The pipeline carries one operation a cycle, and every change of the parity cache is made by an operation at dispatch.

.. list-table:: Operations
   :header-rows: 1

   * - operation
     - source
     - enters at
   * - read, full write, partial write
     - fabric request
     - cycle 0
   * - merged write
     - merger, after the old sector of a partial write has returned
     - cycle 2
   * - fill
     - read-return path, after a parity fill has returned
     - cycle 2
   * - clean
     - flush sequencer
     - cycle 2

Request pipeline
----------------

Cycle 0 is the cycle in which the request stands in the top level's port register and is transferred to the channel at its end.

.. list-table:: Request pipeline
   :header-rows: 1

   * - cycle
     - register read at the start
     - work
   * - 0
     - top-level port register
     - first remap step, capture into stage 1
   * - 1
     - stage 1 (sector, data, mask, tag)
     - remap division
   * - 2
     - stage 2 (row, columns, slot, index, tag, data)
     - arbitration between the operations that want cycle 3, and the waits. At the end the winner reads the tag RAM, takes its resources, and writes its data to the pairing queue or to the merge macros.
   * - 3
     - stage 3
     - the tag RAM's output is registered, and the valid and dirty bits of the index are picked. At the end the parity data macros are read.
   * - 4
     - stage 4
     - tag compare, valid, dirty and in-flight state, each with the bypass below. The parity data is captured with forwarding.
   * - 5
     - stage 5
     - dispatch

Operations move in order, and only cycle 2 stalls. Once an operation has left cycle 2, it dispatches three cycles later. Every condition that can stop an operation is therefore decided in cycle 2, and every resource it can need at dispatch is reserved there.

The encoder works in cycle 2 on the data of stage 2, or on the merger's data for a merged write, so the check bytes are registered into stage 3.

Arbitration in cycle 2
~~~~~~~~~~~~~~~~~~~~~~

One operation leaves cycle 2 a cycle. A fill comes first, then a merged write, then a clean, then the request in stage 2. An injected operation passes the request that waits in stage 2. That keeps order, because a merged write belongs to a partial write accepted earlier, and a fill or clean changes no data that a younger request could have seen.

An operation leaves cycle 2 only when all of the following hold:

- No port conflict. The operation in cycle 5 writes the tag RAM at the same edge when it allocates a line, and takes queue entries for its parity read and write-back. An operation that reads the tag RAM or takes a queue entry in cycle 2 therefore waits at that edge. When it loads the write-back register, the register writes its halves at the next edge, which is the edge where the leaving operation would read the parity data, so every operation waits one cycle. The channel does not compare halves here, so that the decision does not wait for the dirty bit.
- The free resources cover a lookup that misses with a dirty victim, counting those reserved by the operations in cycles 3 to 5 and by the merges pending. A read or full write whose line is in the line buffer is a sure hit, and its free resources need cover only its own burst and data slot, which is the count that ``req_ready`` makes for it. The operation then reserves only what it can need (table below).
- It has no wait (next table). A merged write and a fill never wait.

.. list-table:: Resources reserved in cycle 2
   :header-rows: 1

   * - operation
     - queued bursts
     - write-data slots
     - tracker entry
     - fill entry
     - acknowledgement
   * - read
     - 1, plus 1 for an allocation and 1 for a write-back
     - 1 for a write-back
     - 1
     - 1 for an allocation
     - 0
   * - full write
     - 1, plus 1 for an allocation and 1 for a write-back
     - 1, plus 1 for a write-back
     - 0
     - 1 for an allocation
     - 1
   * - partial write
     - 2, plus 1 for an allocation and 1 for a write-back
     - 1, plus 1 for a write-back
     - 1 of entries 0 to 15
     - 1 for an allocation
     - 1
   * - merged write
     - reserved by its partial write
     - reserved by its partial write
     - 0
     - 0
     - reserved by its partial write
   * - clean
     - 1
     - 1
     - 0
     - 0
     - 0

A lookup reserves for an allocation unless its line is in the line buffer, which proves a hit. It reserves for a write-back when its index may hold a dirty victim (the dirty bit is set, or a write to the index is in cycles 3 to 5) and its line is not in the line buffer. It returns what it does not use at dispatch. A partial write also reserves the burst, data slot and acknowledgement of its merged write until that write leaves cycle 2 or dispatches.

.. list-table:: Waits in cycle 2
   :header-rows: 1

   * - the request
     - waits until
   * - is to a sector that has a merge pending
     - the merged write has left cycle 2
   * - is to another line of an index that has a merge pending (it would miss on a pinned line)
     - the merged write has left cycle 2
   * - is to another line of an index whose line has a fill outstanding (it would miss on a line in flight)
     - the fill has been merged into the line
   * - is to a group whose write-back is still queued (any queued parity write whose column and low six row bits match)
     - the write-back has gone to the command register
   * - is to another line of an index that an operation in cycles 3 to 5 looks up, or to any line of an index that a clean in cycles 3 to 5 cleans
     - that operation has dispatched

The merges pending keep their full sector number, so the first two waits are exact. The last wait is conservative. It keeps every allocation of an index, and every eviction, in order with the newer requests to that index.

``req_ready`` is registered, so the channel raises it only when the request that may arrive can surely enter stage 1. That is while stage 1 or stage 2 will be empty, or while nothing can stop cycle 2 at the next edge. The check is conservative, and its count of resources for a sure hit is the one that cycle 2 uses, so that a request accepted on it never finds stage 2 stopped. It counts as a possible stop a miss, clean or line-buffer change in cycle 4, a fill, merge or flush in progress, resources below a full request's need, a partial write, and for the request in stage 1 any fill entry, merge pending or operation in cycles 2 to 5 on its index with another line, or any queued write-back. A request that stays in stage 2 is judged on the next cycle: on the resources left after this edge's inserts and dispatches, on a write-back queued at this edge, and on a line-buffer load or drop in cycle 5 that ends its sure hit.

Bypass in cycle 4
~~~~~~~~~~~~~~~~~

The tag RAM is read at the end of cycle 2 and written at dispatch. The valid and dirty bits of the index are picked in cycle 3 and registered with the change that the dispatch at the end of cycle 3 makes, and the in-flight table is read in cycle 4. An operation in cycle 4 therefore compares its index with the two operations that dispatch after its tag read. These are the operation in cycle 5 and the one that dispatched at the end of the previous cycle. It takes the newer tag from either, and the newer valid, dirty, in-flight and written-slot state from the operation in cycle 5. A line is therefore allocated once and a dirty bit is never missed.

Dispatch
~~~~~~~~

.. list-table:: Work at dispatch
   :header-rows: 1

   * - operation
     - hit
     - miss
   * - read
     - the tracker entry gets the slot and its data read is queued
     - as a hit on a line in flight, after the allocation
   * - full write
     - the slot goes into the line buffer, the written-slot mask of a line in flight is set, the line becomes dirty, its data write is queued, and the write is acknowledged
     - as a hit, after the allocation
   * - partial write
     - the tracker entry gets the old slot and the old-sector read is queued, held if the line is in flight
     - as a hit on a line in flight, after the allocation
   * - merged write
     - as a full write, the merge is no longer pending, and the acknowledgement carries the merge's flags
     - never misses, because its line is pinned
   * - fill
     - the fill's buffer merges into the line under the written-slot mask, the result goes into the line buffer, and the line is no longer in flight
     - none
   * - clean
     - a dirty line that is not in flight and not pinned is written back and invalidated
     - none

An allocation writes the tag RAM, sets valid, sets dirty for a write and clears it otherwise, takes a fill entry, and queues the parity read. The victim, if it is valid and dirty, is queued as a write-back with its newest copy. No victim is ever in flight or pinned, because of the waits above.

Parity cache
------------

Each line is one parity sector of eight 32-bit slots. Slots 0 to 3 are in ``u_data_lo`` and slots 4 to 7 in ``u_data_hi``, at the line's index.

State
~~~~~

.. list-table:: Parity-cache state
   :header-rows: 1

   * - state
     - storage
     - contents
   * - valid, dirty
     - 2 x 256 flip-flops, cleared by reset and while ``bist_en`` is high
     - one pair for each line
   * - tag
     - ``u_tag``, bits 29 to 0 of the word at the index
     - the line's row (bits 29 to 6) and parity column (bits 5 to 0), which name the group exactly and give the write-back's address
   * - slots
     - ``u_data_lo``, ``u_data_hi``
     - check bytes
   * - line buffer
     - flip-flops
     - one whole line, its index and tag, and a changed flag for each half
   * - write-back register
     - flip-flops
     - one whole line, its index and tag, and the halves to write
   * - in-flight table
     - 8 entries of flip-flops
     - index, tag, written-slot mask, the queue entry of its parity read until that read is issued, its fill buffer, and the number of reads that wait on its fill
   * - fill buffers
     - 2 x 256 flip-flops
     - the raw parity sector of a fill

The tag RAM's contents are read only while the valid bit is set, so they never matter until a line is allocated. The tag RAM is written only on allocation.

Line buffer and write-back register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write or a fill to the line in the line buffer merges into it. A write or fill to another line moves the buffer into the write-back register and loads the new line from the operation's own lookup, with its slot written. The write-back register writes each changed half to its macro at the next edge, and it never holds a line for more than one cycle. An eviction or clean of the line in the line buffer empties the buffer without a write, because the line goes to the write-back instead.

Forwarding
~~~~~~~~~~

An operation reads the tag RAM at the end of cycle 2 and the parity data at the end of cycle 3. In cycle 4 it captures each half from the line buffer if that holds its line, else from the write-back register if that holds its line, else from the macro. At dispatch it takes the line buffer's or the write-back register's copy once more, because the operation ahead of it may have changed the line at the end of cycle 4. Every change that an operation must see is in one of these places.

A read or partial write reads only the half that holds its slot. It reads both halves when its index may hold a dirty victim, as defined under Resources reserved in cycle 2, because a miss then needs the whole victim. Every other operation reads both halves.

Lines in flight
~~~~~~~~~~~~~~~

A line is in flight from its allocation until its fill operation dispatches. Its written-slot mask holds the slots written since the allocation. Those slots are exact in the line buffer, the write-back register or the macro, and the other slots hold stale data until the fill merges.

.. list-table:: Slot of a read or partial write on a line in flight
   :header-rows: 1

   * - slot
     - slot taken from
   * - written since the allocation
     - the line, like a hit
   * - not written
     - the raw fill, from its fill buffer when the read's data returns

Whether the slot is written is decided at dispatch. A write to the slot after that does not change the read's slot, because its data burst is queued behind the read's burst. No read takes its slot from the merged line, because that line also holds the slots written after the read's dispatch.

A parity read issues only while a fill buffer is free, and the buffer belongs to its fill entry from then on. The fill's data goes into that buffer, its fill operation merges the buffer into the line, and the buffer is freed once that operation has dispatched and every read that waits on the fill has its data. The reads that wait are counted in the in-flight entry. An in-flight entry is reused only when its line is no longer in flight, it owns no buffer and no read waits on it.

A partial write whose line is in flight is held in the pairing queue until the fill operation of that line dispatches. The check against every in-flight entry is made in cycle 4, and the hold is set in the pairing queue at dispatch, in the next cycle.

A burst whose operation dispatches while its line is in flight issues after the line's parity read, even when the burst is the older entry (Order). The data of a read that waits on a fill therefore always returns after the fill.

Command tags
------------

.. list-table:: Command tag
   :header-rows: 1

   * - tag
     - burst
     - returning data goes to
   * - ``000`` in bits 7 to 5, tracker entry in bits 4 to 0
     - data read of a read
     - the decoder and the response
   * - ``010`` in bits 7 to 5, tracker entry in bits 4 to 0
     - old-sector read of a partial write
     - the decoder and the merger
   * - ``10000`` in bits 7 to 3, fill entry in bits 2 to 0
     - parity read (fill)
     - the fill buffer of the fill entry
   * - ``0xC0``
     - every write
     - not echoed

The channel relies on the controller's order only between a parity read and the data reads issued after it.

Read tracker
------------

The tracker has 32 entries. An entry holds the fabric tag and the 32-bit slot, or, for a slot that waits on a fill, the fill entry and the slot number. A read or partial write takes an entry in cycle 2. Partial writes take entries 0 to 15, which are also the merger's entries, and reads take entries 16 to 31 first. A read's entry is freed when its data has passed the decoder, and a partial write's entry when its merged write leaves cycle 2.

Pairing queue
-------------

The queue holds ``PAIRQ_DEPTH`` bursts and ``PAIRQ_DEPTH / 2`` write-data slots, at least 8. A burst of a request takes its entry, and its write data its slot, when the request leaves cycle 2, so the data is written straight from stage 2. The entry becomes ready to issue at dispatch. A parity read and a write-back take their entries at dispatch.

Order
~~~~~

An entry may issue when it is ready, is not held, and depends on no entry still in the queue. Among those entries the oldest issues, by an age matrix. Age is the order in which the entries were taken, so the burst of a request is older than the parity read that its own dispatch queues, and older than the parity read of any miss to its line that dispatches after the request has left cycle 2.

An entry depends on two kinds of entries:

- Each entry that was in the queue when this entry was taken, ready or not, that has the same row and column, where either of the two is a write. This is recorded when the entry is taken.
- The parity read of its line, when its operation dispatches while the line is in flight and that parity read is still in the queue or is queued by the same dispatch. This is recorded at dispatch, whatever the ages of the two entries. It applies to the burst of a read, a full write and a partial write, and a merged write never finds its line in flight.

A parity read that enters the queue after a burst's dispatch does not hold that burst. Such a parity read belongs to a later allocation of the line, after an eviction or a clean, and the burst's operation does not use its fill.

The compare takes the whole row. An earlier draft compared only six row bits, which made bursts of different lines depend on each other. Reads of two lines and a full write of a third, all in one column, then closed a loop: the write's parity read waited for a fill buffer, the buffers waited for reads, and the reads waited on the write (case ``column_alias`` of ``+test=hazards``).

A held entry is an old-sector read whose line is in flight. It is released when the fill operation of its in-flight entry dispatches. The hold is set at dispatch from the in-flight check of cycle 4, so it is in place in the cycle after the check, before the entry can issue.

Issue
~~~~~

The picked entry moves into the command register, which drives ``cmd_*``. A write's data moves into the write-data register when its command has been accepted, in the order of the accepted write commands, and ``wd_mask`` is all ones. Every burst of the channel is a whole sector.

Merger
------

A partial write's data goes into ``u_rmw/u_data`` and its mask, row and data column into ``u_rmw/u_mask`` at the tracker entry's number. The merger holds them in a write register for one cycle after the write leaves cycle 2 and writes both macros at the next edge. Its sector number goes into flip-flops for the waits as it leaves cycle 2.

When its old sector returns, the data goes through the channel's return buffer into the decoder, with the old slot from the tracker entry or from the fill buffer. In the same cycle the register file and the merge data macro are read at the tracker entry's number. The merger then takes each byte from the new data where the mask is set and from the corrected old data where it is clear, and sets the flags of each 64-bit word:

.. list-table:: Flags of a partial write
   :header-rows: 1

   * - old word
     - all eight bytes enabled
     - check byte written
     - response flag
   * - clean
     - any
     - encoded
     - none
   * - corrected
     - no
     - encoded
     - corrected
   * - corrected
     - yes
     - encoded
     - none
   * - uncorrectable
     - no
     - encoded and inverted (poison)
     - uncorrectable
   * - uncorrectable
     - yes
     - encoded
     - none

The result waits in the merger's output register until it leaves cycle 2 as a merged write. Its queue entry, write-data slot and acknowledgement were reserved when its partial write left cycle 2, before the old-sector read could issue, so it waits only for a fill and for port conflicts. Taking read data therefore never depends on the command port, even while younger reads hold every other queue entry. A merge starts only while the output register is empty, so old sectors pass at most one every two cycles. A merge also waits while the write register writes the merge data macro. Because that register is loaded a cycle earlier, the merge's start does not depend on the decision of cycle 2.

Read-return path
----------------

.. list-table:: Read-return pipeline
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 0
     - top
     - read data captured in the port register
   * - 1
     - channel
     - tag decode, tracker lookup and the syndrome
   * - 2
     - channel
     - correction and flags into the response output register, or into the merger
   * - 3
     - top
     - isolation clamp, bypass select and the response port register

A data read whose tracker entry holds its slot goes straight from ``rd_data`` into the decoder. A parity fill goes into its fill buffer. Reads and old-sector reads that wait on a fill, and any data that finds the decoder or the merger busy, go through a one-entry return buffer first, and a waiting read takes its slot from the fill buffer there. The return buffer loads every arriving beat together with its tracker entry (fabric tag, slot or fill entry and slot number), so a buffered beat never looks up the tracker again and the tracker is read only with ``rd_tag``. ``rd_ready`` is registered and is high only while the return buffer will be empty. The return path never waits for the request pipeline, so read data always drains.

Responses
---------

The response output register drives ``rsp_*``. Read data from the decoder comes first, and acknowledgements from the acknowledgement queue take the cycles in which no read data arrives. At one request a cycle the response port is busy in every cycle, so the queue holds the acknowledgements that a run of read data keeps back. A full write is acknowledged at its dispatch with zero flags, and a partial write at the dispatch of its merged write with the flags of the table above. Read responses carry the decoder's flags.

Macro port schedule
-------------------

All parity macros are single-port. The table counts the port cycles of each operation.

.. list-table:: Port cycles per operation
   :header-rows: 1

   * - operation
     - tag RAM
     - parity data (each of lo and hi)
     - merge data and register file
   * - read hit, clean line
     - 1 read
     - 1 read of the slot's half
     - none
   * - read hit, dirty line not in the line buffer
     - 1 read
     - 1 read of each half
     - none
   * - full write, line in the line buffer
     - 1 read
     - 1 read of each half
     - none
   * - full write, another line
     - 1 read
     - 1 read of each half, and 1 write of the slot's half (and of any half the buffered line changed)
     - none
   * - partial write
     - 1 read
     - as a read
     - 1 write and 1 read of each
   * - merged write
     - 1 read
     - as a full write
     - none
   * - miss, in addition
     - 1 write
     - a fill operation: 1 read of each half, and 1 write of each half when the line later leaves the line buffer
     - none
   * - eviction of a dirty line
     - none
     - none (the victim comes from the miss's own reads)
     - none
   * - clean
     - 1 read
     - 1 read of each half
     - none

Every operation reads the tag RAM except the fill, so a channel takes at most one request a cycle. A tag write takes one cycle from the requests. A write-back register drain takes one cycle from the requests, and so does the queue write of a clean's write-back. The write of the slot's half happens when the line buffer moves on, so it is counted against the write that loaded the line.

.. list-table:: Mixes with parity lines resident, controller always ready
   :header-rows: 1

   * - mix
     - rate
   * - reads
     - one a cycle
   * - full writes to one line, with reads of any lines between them
     - one a cycle
   * - full writes that each go to a different line
     - one every two cycles
   * - reads and full writes to different lines
     - one cycle more than the requests for each change of the buffered line
   * - partial writes
     - about one every five cycles, because a merge starts only once the previous merged write has left the merger, and each merged write takes a cycle of the pipeline

Flush, clean and idle
---------------------

A ``flush`` pulse starts the flush sequencer. It walks the 256 indices and injects a clean operation for each dirty line, one index a cycle. It takes each index's dirty bit one cycle ahead, from flip-flops. It walks again while any line is dirty, so a line that was in flight or pinned during a walk, or dirtied behind the walk, is cleaned later. A clean that finds its line clean at cycle 4 does nothing. ``clean`` is high while the channel is idle and no line is dirty.

``idle`` is high while the channel holds no request in its pipeline, no queued or registered burst, no outstanding read, no merge pending, no fill entry, no data in the return path and no response waiting. It is built from registers by gates, so it shows the same cycle, and it is low in reset and in the first cycle after it. ``clean`` is a register and follows a cycle later.

``work`` is high while the channel holds a burst for the controller, or work that will queue one without a new request. It counts a request in cycle 1 or 2, any operation but a fill in cycles 3 to 5, a queued or registered burst, a partial write from its acceptance until its merged write is queued, and a flush walk while a line is dirty. A parity fill counts only while its read is queued. Once the read has left, the fill queues no burst, and the bursts and partial writes that wait on it are counted on their own. Reads that wait for their data or their response leave ``work`` low as well. Like ``idle``, it shows the same cycle and is low in reset and in the first cycle after it.

Memory test
-----------

While ``bist_en`` is high, ``req_ready`` is low, every valid and dirty bit is cleared, the line buffer and write-back register are emptied, and the five wrappers take the test bus. Bit 0 of ``bist_fail`` is ``u_data_lo``, bit 1 ``u_data_hi``, bit 2 ``u_tag``, bit 3 the merger's ``u_data`` and bit 4 its ``u_mask``. The test is started only on a clean, idle channel.

Reset
-----

``rst_n`` is synchronous. It clears every valid bit, state machine and counter of the channel. Data registers have no reset, because a valid bit qualifies each of them. During reset ``req_ready``, ``rd_ready`` and every valid output are low.

Protocol model decisions
------------------------

The message model of the parity cache, merger and pairing queue fixed these rules, and they are part of the waits and orders above:

- A read on a line in flight takes its slot from the line if the slot was written since the allocation, and from the raw fill otherwise, decided at dispatch.
- A miss on an index whose line is in flight waits until the fill has merged.
- A miss on a group whose write-back is still queued waits until the write-back has left the pairing queue for the command register, from where the controller takes the commands in order.
- Two bursts to one column are never reordered when either is a write, for data and parity columns alike.
- A burst whose operation dispatches while its line is in flight never passes the line's parity read, whatever their ages. The models hold a burst behind every queued parity read of its group, which also covers a parity read queued after the burst's dispatch (Protocol models, finding M6).
- The hold of a partial write is kept as the plan states, although the message model needs it for no property.

Interface
=========

Snoqualmie-IECC sits between the GPU fabric and one GDDR6 channel controller and serves both of the device's 16-bit channels. Each channel has a fabric request port, a fabric response port and three ports toward the controller. Everything is synchronous to ``clk``. This page gives what you see at the ports and in the configuration registers, and it is the reference for verification.

Conventions
-----------

Every interface uses valid and ready. A transfer takes place at a rising edge of ``clk`` where valid and ready are both high. A sender that raises valid keeps valid and its payload unchanged until the transfer. A receiver may raise or drop ready at any time. No output depends on an input in the same cycle. Valid and payload outputs come straight from flip-flops, and a ready output is a function of flip-flops alone.

``N`` is the channel number, 0 or 1. The two channels are independent. Each has its own DRAM channel and its own address space, so requests of different channels never meet on an address.

Ports
-----

.. list-table:: Fabric request, per channel (in)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fabN_req_valid``
     - 1
     - request valid
   * - ``fabN_req_ready``
     - 1
     - out: the engine accepts the request
   * - ``fabN_req_op``
     - 2
     - 0 read, 1 write, 2 configuration write, 3 configuration read
   * - ``fabN_req_addr``
     - 34
     - byte address of a 32-byte sector; bits 4 to 0 are ignored. For configuration requests, bits 7 to 2 select the register.
   * - ``fabN_req_tag``
     - 8
     - returned with the response
   * - ``fabN_req_data``
     - 256
     - write data; byte ``b`` is bits ``8b+7`` to ``8b``. Configuration writes take bits 31 to 0.
   * - ``fabN_req_mask``
     - 32
     - byte enables of a write; bit ``b`` enables byte ``b``. Ignored for reads and configuration requests.

.. list-table:: Fabric response, per channel (out)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fabN_rsp_valid``
     - 1
     - response valid
   * - ``fabN_rsp_ready``
     - 1
     - in: the fabric takes the response
   * - ``fabN_rsp_tag``
     - 8
     - the request's tag
   * - ``fabN_rsp_data``
     - 256
     - read data; zero for writes; a configuration read returns the register in bits 31 to 0 and zeros above
   * - ``fabN_rsp_err``
     - 8
     - bit ``2k`` corrected and bit ``2k+1`` uncorrectable, for 64-bit word ``k`` (data bits ``64k+63`` to ``64k``)

.. list-table:: Channel command, per channel (out)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``mcN_cmd_valid``
     - 1
     - command valid
   * - ``mcN_cmd_ready``
     - 1
     - in: the controller takes the command
   * - ``mcN_cmd_write``
     - 1
     - 1 for a write burst, 0 for a read burst
   * - ``mcN_cmd_row``
     - 24
     - DRAM row
   * - ``mcN_cmd_col``
     - 6
     - 32-byte column within the 2 KB row
   * - ``mcN_cmd_tag``
     - 8
     - echoed by the controller with the read data of a read burst

.. list-table:: Channel write data, per channel (out)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``mcN_wd_valid``
     - 1
     - write data valid
   * - ``mcN_wd_ready``
     - 1
     - in: the controller takes the beat
   * - ``mcN_wd_data``
     - 256
     - the burst's 32 bytes
   * - ``mcN_wd_mask``
     - 32
     - byte enables; a byte whose bit is 0 keeps its DRAM contents

.. list-table:: Channel read data, per channel (in)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``mcN_rd_valid``
     - 1
     - read data valid
   * - ``mcN_rd_ready``
     - 1
     - out: the engine takes the beat
   * - ``mcN_rd_data``
     - 256
     - the burst's 32 bytes
   * - ``mcN_rd_tag``
     - 8
     - the tag of the read command

.. list-table:: Clock, resets, power control and scan
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``clk``
     - 1
     - core clock, 800 MHz; 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - reset of the whole block, active low, synchronous to ``clk``
   * - ``pwr_ecc_rst_n``
     - 1
     - reset of the ECC domain alone, active low, synchronous to ``clk``
   * - ``pwr_iso_en``
     - 1
     - isolation enable from the chip's power controller, active high
   * - ``scan_en``
     - 1
     - scan shift enable; hold at 0 in functional operation
   * - ``scan_in``
     - 30
     - scan chain inputs; chains 0 to 5 are in the always-on shell and 6 to 29 in the ECC domain
   * - ``scan_out``
     - 30
     - scan chain outputs

The controller must execute the commands of one channel in the order it accepts them, and must return read data in that order with the command's tag. The write data beats of a channel follow the order of its write commands, one beat for each write command. The engine never sends a write data beat before the command it belongs to, though the two can transfer at the same edge, and the controller must accept beats for commands it has accepted.

Request types
-------------

A read returns the 32-byte sector. A write whose mask is all ones is a full write. Any other write, including one with a mask of zero, is a partial write and changes only its enabled bytes. Every request gets exactly one response, with the request's tag. The engine does not use the tag, except that the always-on shell uses it to answer requests lost in an ECC-domain reset (see below). You must therefore not reuse a tag on a channel while a request with that tag is waiting for its response.

Responses of one channel can leave in any order. Requests of one channel to one sector take effect in the order they were accepted: a read returns the data of every write accepted before it and of none accepted after it. This holds across reads, full writes and partial writes in any mix.

Address map
-----------

The sector number is ``S = addr[33:5]`` (29 bits).

With ECC off, the row is ``{1'b0, S[28:6]}`` and the column is ``S[5:0]``, and each request makes exactly one burst at that place.

With ECC on, each 2 KB row holds seven parity groups. Group ``g = S[28:3]`` (26 bits) has eight data sectors and one parity sector, and column 63 is never used.

.. list-table:: ECC-on map
   :header-rows: 1

   * - field
     - value
   * - row
     - ``g / 7``, 24 bits (at most 9,586,980)
   * - data column
     - ``9 * (g % 7) + S[2:0]``
   * - parity column
     - ``9 * (g % 7) + 8``
   * - parity slot
     - ``S[2:0]``

With ECC on, eight data sectors take nine columns, so sectors from 0x1C000000 upward map to rows 2^23 and above. The command carries the 24-bit row, and whether such rows exist is the controller's concern.

Byte ``4s + k`` of a parity sector is the check byte of 64-bit word ``k`` of the data sector in slot ``s``.

With ECC on, the data bursts of a request go to its data column, and the engine reads and writes parity sectors as it needs. Every ECC-on command addresses either a data column or a parity column of the map above. The order of bursts to different columns is the engine's choice.

Check code
----------

Each 64-bit word ``d`` has an 8-bit check byte ``c``, a Hsiao (72,64) code. Column ``i`` of the check matrix, for data bit ``i``, is an 8-bit value ``h[i]``: ``h[0]`` to ``h[55]`` are the 56 values of weight 3 in increasing order (7, 11, 13, 14, 19, and so on up to 224), and ``h[56]`` to ``h[63]`` are the eight smallest values of weight 5 (31, 47, 55, 59, 61, 62, 79, 87). Check bit ``j`` of ``c`` is the XOR of every data bit ``i`` whose ``h[i]`` has bit ``j`` set.

On a read, the syndrome is the stored check byte XOR the check byte of the stored data.

.. list-table:: Decoding
   :header-rows: 1

   * - syndrome
     - data returned
     - flags of the word
   * - 0
     - as stored
     - none
   * - equal to ``h[i]``
     - bit ``i`` inverted
     - corrected
   * - a single bit set
     - as stored (the check byte was wrong)
     - corrected
   * - any other value
     - as stored
     - uncorrectable

A partial write reads and decodes the old sector, merges its enabled bytes into the corrected old data, encodes the result and writes the whole sector back. A word whose old data was uncorrectable and whose eight bytes are not all enabled is written with the inverted check byte (the poison byte), so it reads as uncorrectable until it is written whole again, as long as no further bit of the word flips. The write's response then sets that word's uncorrectable flag. A word whose old data was corrected and not fully overwritten sets its corrected flag. A full write always responds with zero flags. A read never writes corrected data or check bytes back, so a corrected error is reported again by every read until the sector is written.

Configuration registers
-----------------------

Configuration requests are served in the always-on shell in both modes, also while the ECC domain is in reset (with ECC off) or running its BIST, and they never reach the DRAM. Requests of one channel are taken in order, so a configuration request that follows an ECC-path request waits until that request has entered the ECC domain. Address bits other than 7 to 2 are ignored. Every configuration response has zero flags, and a write's response has zero data. Unlisted register numbers and unlisted bits read as zero and ignore writes.

.. list-table:: Registers (``addr[7:2]``)
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - fields
   * - 0
     - ``ID``
     - read
     - ``0x1ECC0100``
     - block identifier
   * - 1
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``ECC_EN``: 1 selects the ECC path
   * - 2
     - ``CMD``
     - write
     - 0
     - bit 0 ``FLUSH``: write back every dirty parity line of both channels. With ``ECC_EN`` clear, the dirty lines are invalidated and nothing is written. Bit 1 ``BIST``: start the memory BIST. Reads as 0.
   * - 3
     - ``STATUS``
     - read
     - see fields
     - bit 0 isolation on; bit 1 ECC domain in reset; bit 2 channel 0 clean; bit 3 channel 1 clean; bit 4 BIST running; bit 5 BIST done; bit 6 BIST failed; bits 25 to 16 the failing macros

A channel is clean when its ECC domain holds no request, no queued burst, no outstanding read and no dirty parity line. What the always-on shell still holds or completes for it is not counted: its port registers, and after a reset of the domain the answers it owes and the read data it drops. Its bit may still read not clean for up to 2 cycles after the channel becomes clean, and while a flush walk runs. Clean, BIST running, done and failed read as 0 while isolation is on. The failing-macro bits are, from bit 16: channel 0 parity data low, parity data high, parity tags, merge data and merge masks, then the same five of channel 1.

If both channels write ``CTRL`` at the same edge, the value from channel 1 is kept. Writes of ``CMD`` from both channels at one edge act as one write of the OR of their values.

A write of ``CTRL`` is held until neither channel has a request waiting for its response and both ECC channels hold nothing in flight (the ECC channels are not waited for while isolation is on). A request waits for its response until the fabric has taken it. Bursts that have moved on to the shell's command and write-data registers are not waited for, and they reach the controller ahead of every later burst. While it is held, neither request port accepts. It then takes effect for every later request. A request that the other channel accepts at the same edge as the ``CTRL`` write still uses the old setting. DRAM contents written under one setting are not readable under the other, because the maps differ.

The ECC path is used while ``ECC_EN`` is 1 and isolation is off. Otherwise every request takes the bypass path. A request takes the path that holds after the edge that accepts it, so a request accepted at the edge that first samples ``pwr_iso_en`` high takes the bypass path, and one accepted at the edge that first samples it low takes the ECC path.

Bypass path
-----------

With ECC off, a read makes one read burst at its ECC-off place with the request's tag as command tag, and the read data returns as the response with zero flags. A write makes one write burst with the request's data and mask, and its response is made once both the command and its data beat have been accepted. Configuration requests are answered as above. The bypass accepts one request a cycle on each channel when the controller keeps up. The order of bypass bursts to different sectors is free.

ECC path
--------

With ECC on, reads are checked and corrected, and writes are encoded, as the sections above say. Each channel accepts one request a cycle. Responses can return out of order.

.. list-table:: Rates with ECC on, one channel, controller always ready
   :header-rows: 1

   * - traffic
     - rate
   * - reads, parity lines resident
     - one request a cycle
   * - full writes that each go to a different parity line, lines resident
     - one request every two cycles
   * - full writes to one parity line, with reads of any resident lines between them
     - one request a cycle
   * - partial writes
     - about one every five cycles, because each needs a read and a write burst and its merge waits for the merged write before it (ECC channel, Macro port schedule). The workload run measures 217 sectors per 1,000 cycles, and no limit is set on it.

When a read hits a resident parity line and the response port is free, its response is valid at most 5 cycles after the edge that transfers its read data on ``mcN_rd``.

Where responses meet
--------------------

Each response port takes one response a cycle. Configuration replies and, with ECC off, write acknowledgements go through a small queue in the shell, and this queue takes turns with the ECC channel's responses (ECC on) or the bypass read data (ECC off). No response is lost or repeated when these meet, and their order is free.

Resets
------

Both resets are synchronous to ``clk`` and are registered in the shell. A reset acts on the logic from the second rising edge after the first edge that samples it low, and releases it at the second edge after the first edge that samples it high. Its minimum length is 2 cycles. While the logic behind a port is in reset, that port's ready and valid outputs are low, and no transfer takes place.

``rst_n`` resets the whole block, and the controller must be reset with it, because write commands still owed a beat and reads in flight are dropped. Every outstanding request is dropped with no response, ``CTRL`` returns to 0, and the block comes out of reset on the bypass path. A request transferred at the edge at which the reset acts is dropped with the others.

``pwr_ecc_rst_n`` resets the ECC domain alone. The bypass path, the configuration registers and the response ports keep working. With ECC on, the request ports accept nothing while the domain is in reset, configuration requests included. A request that the ECC domain had taken and not answered gets one response from the shell, with zero data and all four uncorrectable flags set (``fabN_rsp_err`` = ``0xAA``). A write answered this way may or may not have reached the DRAM. Every other request is answered normally. Toward the controller, the shell completes every write command still owed its data beat with a beat of zero mask, and takes and drops the read data of every read command issued before the reset, so that a reused command tag never meets stale data. Parity lines held in the domain are lost, so sectors written before the reset can read as uncorrectable until they are written again.

Power sequence
--------------

To switch ECC off, you stop traffic, write ``CMD.FLUSH``, wait until ``STATUS`` shows both channels clean, write ``CTRL`` to 0, raise ``pwr_iso_en`` and then drop VDD_ECC. To switch ECC on, you raise VDD_ECC with ``pwr_ecc_rst_n`` low, drop ``pwr_iso_en``, release ``pwr_ecc_rst_n`` and write ``CTRL.ECC_EN``. DRAM contents are not kept across a switch. ``pwr_iso_en`` must change only while no request is outstanding. Isolation alone keeps the powered domain's parity lines and queued bursts, and the bursts leave once it drops, also when ``ECC_EN`` was cleared meanwhile. Read data of the domain that returns under isolation waits in the shell until isolation drops or a reset of the domain drops it.

Bypass bursts never share the shell's registers with bursts of the domain that are still owed. While isolation is on, a channel's request port therefore accepts nothing, configuration requests included, as long as that channel's domain owes a data beat to a write command that it has passed to the shell, or has not yet taken the read data of a read that it has passed to the shell. The port accepts again once isolation drops or a reset of the domain ends. If ``ECC_EN`` was cleared under isolation (through the other channel), the domain's queued bursts leave after isolation drops ahead of every bypass burst of the channel, and its port accepts nothing until they have left. A reset of the domain under isolation completes the owed write commands and drops the read data as Resets describes.

While isolation is on, every output of the ECC domain is held at 0 (idle) in the shell, so the shell's outputs stay known with the domain unpowered. During scan shift the clamps are held open.

Memory BIST
-----------

Writing ``CMD.BIST`` runs a March C- test on all ten macros of the ECC domain. It takes at most 2,600 cycles. While it runs, the ECC path accepts no requests. When it ends, ``STATUS`` shows done, the failing macros, and failed if any failed, and every parity line is invalid. Start it only when both channels are clean, because the test overwrites the macros.

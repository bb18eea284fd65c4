Host interface
==============

The host reaches the board over a gigabit RGMII link with raw Ethernet frames. Each request frame carries a list of register reads and writes, and the board answers it with one reply frame holding the same list, with the read data filled in. Reads have no side effect and writes set absolute values, so the host may repeat a request whose reply was lost. The board keeps no sequence state, and a request tag is only echoed.

The host side is ``host_top`` in ``rtl/host``. It works in three clock domains:

- ``eth_rx_clk`` (125 MHz, the PHY's RXC) runs the receive MAC, which checks and filters frames and writes the payload of a request into the frame buffer.
- ``eth_tx_clk`` (125 MHz, lane PLL) runs the protocol engine, which walks the operations in the frame buffer, and the transmit MAC, which sends the reply from the same buffer.
- ``core_clk`` (96 MHz) runs the register file, the spy buffers, the ECC monitor and the MDIO master. Their reset is the register-file reset, released only at power-up or by a full reset, so a reset of the core domain leaves registers, counters, logs and spy buffers as they were.

Each register operation crosses from the engine to the register file and back through a pair of ``sync_handshake`` cells, and is finished before the next one starts.

Pins
----

The pins, banks and I/O standards are in the pin-out (``doc/pins.rst``) and the clocking of the RGMII cells in the clock and reset plan (``doc/clocks.rst``).

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir.
     - Use
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - receive clock, RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge, low nibble on the rising edge
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - transmit clock 2 ns after the data, TX_EN, data as on the receive side
   * - ``mdc``, ``mdio``
     - out, in/out
     - PHY management, MDC at 2.4 MHz
   * - ``phy_reset_n``
     - out
     - PHY reset, asserted while the Ethernet domain is in reset and during the reset that ``PHY_CONTROL`` requests

Only 1000 Mb/s is supported. The MAC sends a 7-byte preamble, the SFD, the frame, padding to 60 bytes and the FCS, and leaves a gap of 12 byte times after every frame.

Frame format
------------

A request is an Ethernet II frame to the board's address (``MAC_HIGH`` and ``MAC_LOW``, reset value 02:AF:56:58:00:01) with EtherType 0x88B5, the IEEE local experimental EtherType. All fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Payload bytes
     - Field
     - Request
     - Reply
   * - 0
     - version
     - 0x01
     - 0x01
   * - 1
     - type
     - 0x00
     - 0x80
   * - 2, 3
     - tag
     - any
     - echoed
   * - 4, 5
     - operation count n, 0 to 186
     - n
     - echoed
   * - 6, 7
     - reserved
     - zero
     - echoed
   * - 8 + 8k
     - command of operation k
     - 0x01 read, 0x02 write
     - echoed
   * - 9 + 8k
     - status of operation k
     - zero
     - see below
   * - 10 + 8k, 11 + 8k
     - word address
     - any
     - echoed
   * - 12 + 8k to 15 + 8k
     - data
     - write data, or anything for a read
     - read data, or the write data echoed

Bytes after the last operation, including padding, are ignored. The reply goes to the request's source address, from the board's address, and is padded to 60 bytes.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - unknown command, nothing done
   * - 0x02
     - no register at this address, nothing written, a read returns zero
   * - 0x03
     - read-only register, nothing written
   * - 0x04
     - time-out, the operation may or may not have taken effect (see Special cases)
   * - 0x05
     - the operation's words had an uncorrectable ECC error in the frame buffer, nothing done

Operations run in list order, and each is complete before the next starts. A read that follows a write to the same register in one frame therefore returns the written value.

The receive MAC drops a frame without a reply in these cases, in this order of precedence, and counts it in the Ethernet counter named:

#. ``RX_FORMAT``: RX_ER during the frame, fewer than 64 bytes, or more than 1,518 bytes (FCS included).
#. ``RX_FCS``: bad FCS.
#. ``RX_FOREIGN``: the destination is not the board's address (broadcast and multicast included), or the EtherType is not 0x88B5.
#. ``RX_BUSY``: the SFD arrived while the previous request still held the frame buffer. The buffer is released with the last FCS byte of a reply, so a host that waits for the reply never meets this.

The engine also drops a frame without a reply, counting it as ``MALFORMED``, when the version is not 0x01, the type is not 0x00, the count exceeds 186 or the operations it announces do not fit the received frame, or the header words had an uncorrectable ECC error.

Register map
------------

Addresses are 16-bit word addresses, and every register is 32 bits wide. Unused bits read as zero and are ignored on write. Registers marked C act on a change of value. A write of the value already held does nothing, so a repeated request cannot start a second capture, reset or MDIO transaction.

General registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - R
     - 0x41465658
     - "AFVX"
   * - 0x0001
     - ``VERSION``
     - R
     - 0x00010000
     - major in bits 31:16, minor in bits 15:0
   * - 0x0002
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x0003
     - ``MAC_HIGH``
     - RW
     - 0x000002AF
     - bits 15:0, the first two address bytes sent. The address must be an individual one, with bit 0 of the first byte (bit 8 here) zero, because the reply leaves from it and a source address may not be a group address (IEEE 802.3, 3.2.3)
   * - 0x0004
     - ``MAC_LOW``
     - RW
     - 0x56580001
     - the last four address bytes
   * - 0x0008
     - ``RESET_HOLD``
     - RW
     - 0
     - holds a domain in reset while its bit is set: bit 0 core, 1 lane, 2 tx, 3 rx0, 4 rx1
   * - 0x0009
     - ``RESET_PULSE``
     - RW, C
     - 0
     - bits 15:0. On a change with bit 0 set the Ethernet domain is reset, and with bit 1 set the whole device. The reset starts 65,536 core clocks (683 µs) after the write and lasts 256 core clocks. A change while a pulse is pending is stored but starts nothing
   * - 0x000A
     - ``PHY_CONTROL``
     - RW
     - 0
     - bit 0. A write of 1 resets the PHY for 1,048,576 core clocks (10.9 ms), starting 65,536 core clocks (683 µs) after the write, and the bit reads 1 from the write until that reset has ended. A write of 0, or of 1 while the bit reads 1, does nothing
   * - 0x000B
     - ``MDIO_COMMAND``
     - RW, C
     - 0
     - bits 31:30 operation (01 write, 10 read), 29:25 PHY address, 24:20 register, 15:0 write data. Bits 19:16 are free, so a command can be repeated by changing them. A change while busy is stored but starts nothing
   * - 0x000C
     - ``MDIO_STATUS``
     - R
     - 0
     - bit 31 busy, bits 15:0 data of the last read
   * - 0x0010
     - ``PLL_STATUS``
     - R
     -
     - lock, synchronized: bit 0 tx PLL, 1 core PLL, 2 lane PLL
   * - 0x0011
     - ``GROUP_STATUS``
     - R
     -
     - bit 0 input group 0 up, bit 1 input group 1 up
   * - 0x0012
     - ``LANE_STATUS``
     - R
     -
     - bits 15:0 comma lock of lanes 0 to 15 (8·group + lane), bits 31:16 training finished
   * - 0x0013
     - ``RESET_STATUS``
     - R
     -
     - domain in reset: bit 0 core, 1 lane, 2 tx, 3 rx0, 4 rx1, 5 Ethernet. Bits 3 and 4 include the receiver reset that the group monitor applies during relock
   * - 0x0020
     - ``SPY_RUN``
     - RW, C
     - 0
     - bits 15:0. A change starts a new capture (see Spy buffers)
   * - 0x0021
     - ``SPY_MODE``
     - RW
     - 0
     - bit 0: 0 capture the event ``SPY_EVENT``, 1 capture every ``SPY_PRESCALE``-th event
   * - 0x0022
     - ``SPY_EVENT``
     - RW
     - 0
     - event number for mode 0
   * - 0x0023
     - ``SPY_PRESCALE``
     - RW
     - 1
     - N for mode 1, 0 counts as 1
   * - 0x0024
     - ``SPY_STATUS``
     - R
     - 0
     - bits 2:0 regions filled, 3 armed (set when the input buffer has been cleared), 4 input overrun, 5 output truncated, 11:8 capture tag (1 to 15, 0 from a reset to the next change of ``SPY_RUN``), 26:16 output words captured
   * - 0x0028 to 0x002B
     - ``SPY_REGION0`` to ``3``
     - R
     - 0
     - bit 16 region holds an event, bits 15:0 its event number

Windows
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addresses
     - Access
     - Contents
   * - 0x0100 to 0x011F
     - as the unit
     - fit and seeding parameters, ``param_regs`` address = address − 0x0100, including ``PARAM_COMMIT`` at 0x010F and the read-only active set at 0x0110 to 0x011F (``doc/unpack.rst``)
   * - 0x0120 to 0x012F
     - as the unit
     - resolution table, ``restable`` address = address − 0x0120, with the read-only ``RES_STATUS`` at 0x012B (``doc/unpack.rst``)
   * - 0x0200 to 0x0232
     - RW
     - counters, below
   * - 0x0300 to 0x030F
     - R
     - double-error log, below
   * - 0x0400 to 0x047F
     - R
     - receiver lanes, below
   * - 0x8000 to 0x9FFF
     - R
     - input spy buffer
   * - 0xA000 to 0xA7FF
     - R
     - output spy buffer

Any address outside these ranges and the general registers returns status 0x02. Inside the windows, 0x012C to 0x012F answer 0x00, read as zero and ignore a write. A read of an input spy entry at offset k = 5 to 7 answers 0x00 with zero, and a write answers 0x03 as anywhere in the spy buffers. The counter window's addresses without a counter (0x0208 to 0x020F and 0x0218 to 0x021F) answer 0x02. The parameter and table windows are reached through the units' own host ports, which may hold an access off (during a commit or the table's reload). An access that is not taken within 1,023 core clocks returns status 0x04. Each unit names its read-only registers on ``host_read_only`` (addresses 16 to 31 of the parameter window, 0x011F among them, and ``RES_STATUS``), and a write to one of them is taken by the unit, writes nothing and returns status 0x03.

Counters
~~~~~~~~

Counters saturate at all ones. A write of any value to a counter sets it to zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Width
     - Counts
   * - 0x0200 + i
     - 32
     - event counter input i: 0 group 0 missing, 1 group 1 missing, 2 group 0 incomplete, 3 group 1 incomplete, 4 events timed out, 5 events with a candidate overflow, 6 packets discarded while the transmit domain was down, 7 tracks dropped in the core
   * - 0x0210
     - 16
     - ``RX_GOOD``, requests handed to the engine
   * - 0x0211
     - 16
     - ``RX_FCS``
   * - 0x0212
     - 16
     - ``RX_FORMAT``
   * - 0x0213
     - 16
     - ``RX_FOREIGN``
   * - 0x0214
     - 16
     - ``RX_BUSY``
   * - 0x0215
     - 16
     - ``MALFORMED``
   * - 0x0216
     - 16
     - ``REPLIES`` sent
   * - 0x0217
     - 16
     - ``TIMEOUTS``, register accesses that timed out in the engine
   * - 0x0220 + u
     - 16
     - clocks with a disagreement between the three copies of unit u, see the unit table
   * - 0x0230
     - 32
     - ``ECC_SINGLE``, clocks in which any source reported a corrected error
   * - 0x0231
     - 32
     - ``ECC_DOUBLE``, uncorrectable errors logged
   * - 0x0232
     - 16
     - ``ECC_LOST``, uncorrectable errors not logged because their source still had one pending

.. list-table::
   :header-rows: 1

   * - Unit u
     - Triplicated state
   * - 0
     - event scheduler
   * - 1
     - lane binder
   * - 2 to 5
     - issue selector of update lane 0 to 3
   * - 6, 7
     - link state of input group 0, 1
   * - 8
     - output link state
   * - 9 to 12
     - spare, tied low
   * - 13
     - register file
   * - 14
     - Ethernet receive MAC
   * - 15
     - protocol engine and transmit MAC

Receiver lanes
~~~~~~~~~~~~~~

Lane L (8·group + lane) has eight addresses from 0x0400 + 8·L. They show the lane's status outputs (``doc/cells.rst``), which saturate. While the group's receivers are in reset, its lanes read zero here and in ``LANE_STATUS``: no lock, no training, tap 0 and no counts.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bits
   * - 0
     - bit 0 locked, bit 1 trained, bits 8:2 DELAYF tap
   * - 1
     - code and disparity errors
   * - 2
     - header and track CRC errors
   * - 3
     - dropped tracks
   * - 4
     - headers naming another lane
   * - 5 to 7
     - no register (a read answers 0x02, a write 0x03)

Double-error log
----------------

Every SECDED RAM reports to the ECC monitor in ``core_clk`` through one of 32 source ports. A port carries ``ecc_single`` (a corrected read), and ``ecc_double`` with a 4-bit local RAM number and a 12-bit word address. A unit with several RAMs arbitrates them onto its port. The RAM identifier in the log is 16·source + local number.

.. list-table::
   :header-rows: 1

   * - Source
     - RAMs (local number)
   * - 0 to 15
     - receiver lane FIFO of lane 8·group + lane (0)
   * - 16
     - resolution table, V (0) and G (1)
   * - 17
     - seeding, with the RAM numbers of ``ram_error`` (``doc/seeding.rst``)
   * - 18 to 21
     - request queue of update lane 0 to 3 (0)
   * - 22
     - formatter packet RAM, which also holds the vertex positions (0)
   * - 23
     - output link FIFO, never set, because the FIFO is distributed RAM without ECC
   * - 24 to 28
     - spare, tied low
   * - 29
     - frame buffer (0)
   * - 30
     - input spy buffer (0)
   * - 31
     - output spy buffer (0)

The log is a ring of 16 entries at 0x0300 to 0x030F. The error counted as number n (from zero, in ``ECC_DOUBLE``) is written to entry n modulo 16. The host reads ``ECC_DOUBLE`` and then the entries, and nothing is removed by reading. Clearing ``ECC_DOUBLE`` also empties the log, so the ring restarts at entry 0 and every entry reads zero until an error is written to it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - entry written
   * - 30:28
     - bits 6:4 of n, which tell a new entry from one 16 errors older
   * - 24:16
     - RAM identifier
   * - 11:0
     - word address

Each source holds one pending report until the log takes it. The log takes one report per clock, lowest source first, so reports of several sources in one clock are all logged. A second report from a source whose first is still pending is counted in ``ECC_LOST``. Single errors are counted but not logged.

Spy buffers
-----------

The spy buffers capture the input tracks and the output words of up to four selected events. A change of ``SPY_RUN`` starts a new capture. It clears the region table and the output buffer, advances the capture tag and clears the input buffer, and the capture is armed when the input buffer is clear. While armed, each event opening is checked against the selection. In mode 0 the event numbered ``SPY_EVENT`` is taken, and in mode 1 the first event after arming and then every ``SPY_PRESCALE``-th opening. A taken event gets the next free region, up to four. A region takes the tracks and packets of the opening that selected it and of no later one. A later opening of the same event number, 65,536 events on, closes the region, and in mode 0 that opening may take a new region.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Entry
     - Layout
     - Address
   * - input, 1,024 entries of 132 bits, 8 DP16KD
     - track word and the capture tag
     - region r, track index t (0 to 143) at entry 256·r + t
     - 0x8000 + 8·entry + k: k = 0 to 3 track bits 127:96 down to 31:0, k = 4 the tag in bits 3:0
   * - output, 1,024 words of 64 bits, 4 DP16KD
     - one output word as the formatter sends it
     - in order of capture, from word 0
     - 0xA000 + 2·word + k: k = 0 bits 63:32, k = 1 bits 31:0

Once a capture is armed, an input entry written by it carries the present tag, and every other entry reads tag 0 and a zero track word. The output buffer takes every packet whose start word (bits 47:32) names the event of an open region, from its start word to its end word, until the buffer is full. The K bytes of start and end words are kept as the formatter gives them. ``SPY_STATUS`` bits 26:16 give the number of valid words, and bit 5 shows that a packet was cut off when the buffer filled.

The taps are in ``core_clk``. The opening of an event (``spy_open_valid``, ``spy_open_evt``) must come before its tracks. Each group delivers at most one track per clock (``spy_trk_*``), and both groups can deliver in every clock of an event, because each group's unpack stream takes one word per clock (``doc/event_builder.rst``). The input RAM is written on both ports, group 0 on port A and group 1 on port B, each one clock after the track arrives, so the two groups together are kept up with at two tracks per clock:

- A full-load event of 144 tracks, 72 per group, is written in 72 clocks with both groups in step, against 307 core clocks between events.
- No track waits, so none is lost, and the overrun flag (``SPY_STATUS`` bit 4) is never set.
- A track is captured only when its index lies in its own group's range (72·g to 72·g + 71, as the event builder numbers them), so the two ports never write one entry in the same clock.

Host reads use port A in clocks without a write on either port, and the scrubber uses port A in clocks without a host read or a port A write. A scrub read that meets a port B write of its entry is skipped, and a write-back is dropped when either port has written the entry since the scrub read, so a corrected old word never overwrites a cleared entry or a new track.

Clearing
~~~~~~~~

The clearing writes a zero track word and tag 0, with their check bits, to every entry 256·r + t of regions 0 to 3 and track indices 0 to 143. Port A clears group 0's indices (0 to 71) and port B group 1's (72 to 143), one entry per port per clock, so the clearing takes 288 core clocks. ``SPY_STATUS`` bit 3 (armed) is set when it has ended. Until then event openings are not checked against the selection, no track or output word is captured, and host reads of the input buffer are held off. Output buffer reads are not held off. A change of ``SPY_RUN`` during the clearing starts it again from the first entry with the next tag.

The tag counts from 1 to 15 and then starts again at 1, so a cleared entry never carries the present tag. A register-file reset sets the tag to 0 and leaves the entries as they are. Until the next change of ``SPY_RUN`` nothing is captured, and the entries of earlier captures still read with their own tags.

Requests that meet
------------------

- Two writes to one register in one frame, or in two frames, are applied in order. The last one holds.
- A read after a write in the same frame returns the written value, because each operation finishes before the next.
- A write to the staging set and ``PARAM_COMMIT`` in one frame commit the written values if the writes come first in the list. The active set changes in one clock between event openings (``doc/unpack.rst``).
- A read of a counter in the clock of an increment returns the value before that increment. A write that clears a counter wins over an increment in the same clock.
- A spy read in the clock of a capture write waits for the write, so it returns either the old or the new entry. The order is free. A read of the input buffer after a write of ``SPY_RUN`` waits for the clearing and returns a zero entry or one of the new capture, and a read before that write returns the entry of the earlier capture. The five words of an entry must therefore be read with no change of ``SPY_RUN`` between them.
- A change of ``MAC_HIGH`` or ``MAC_LOW`` takes effect in each Ethernet domain through a two-flop synchronizer per bit. The reply to the frame that changed it is sent from the new address, and a frame that arrives during the change may be dropped once.
- ``RESET_PULSE`` with bit 0 or 1 resets the Ethernet domain or the device after 683 µs, so the reply to the request leaves first. A full reset restores every register, counter and log to its reset value.
- ``PHY_CONTROL`` bit 0 resets the PHY after 683 µs for the same reason. No frame passes while the PHY is in reset, and the host must also allow for the PHY's own start-up and link time after it.

Special cases
-------------

- While the core domain is in reset the register file, counters and spy buffers keep working. The units behind the parameter and table windows are on the register-file reset too.
- While the Ethernet domain is in reset no frame is answered. The register file keeps its contents, and the reset adds no count, access or log entry on the register-file side.
- The PHY reset that ``PHY_CONTROL`` requests lasts 10.9 ms to cover the 10 ms minimum reset pulse that common gigabit PHYs state. This is an assumed figure, because the board's PHY is not named.
- When the register file does not take or answer an access within 4,095 ``eth_tx_clk`` cycles (33 µs), the engine marks the operation with status 0x04 and every later operation of the frame too, without executing them, and still sends the reply. An access that was taken may still complete later, so a timed-out write can take effect after its reply. A late answer carries an old tag and is discarded.
- A reply whose words meet an uncorrectable error while the MAC sends them leaves with the corrupt words and a correct FCS. The error is logged as source 29.

Integration
-----------

``host_top`` takes the byte streams of ``rgmii_io`` and the clocks and resets of the three domains, each reset as three copies and a vote (``tmr_reset_sync``). The parameter and table ports connect directly to the ``host_*`` ports of ``param_regs`` and ``restable``, ``host_read_only`` included. The outputs ``reset_hold``, ``eth_reset`` and ``full_reset`` are levels in ``core_clk`` that the top level must OR into the reset inputs of the domains, and ``full_reset`` must also assert the register-file reset. ``phy_reset`` is a level in ``core_clk`` that must be ORed into ``phy_reset_n``.

Verification
------------

``sim/host/host_tb.sv`` drives the RGMII pins through ``rgmii_io`` and the behavioural I/O cells with RXC 100 ppm fast against the board clocks, and decodes the transmit pins. It connects the real ``param_regs`` and ``restable``. Every reply is checked for preamble, SFD, FCS, both addresses, EtherType, header and every field of every operation. The tests are listed in ``tests/ci.d/host.txt``, and each has a planted run (``+plant=``) that must fail in its own check.

.. list-table::
   :header-rows: 1

   * - Check
     - What is run
     - Planted fault
   * - ``reply``
     - ID, VERSION, a read of an unmapped address, a write to a read-only register, an unknown command, the MAC address
     - one expected read value
   * - ``same_frame``
     - a write of ``SCRATCH`` and its read in one frame
     - the read expected to return the old value
   * - ``fcs``, ``ethertype``, ``address``
     - a frame with a bad FCS, one with EtherType 0x0800 and one to another address get no reply, are counted, and change nothing
     - the bad frame sent with a good FCS or the right EtherType
   * - ``repeat``
     - the same request twice, with identical replies
     - one expected read of the second reply
   * - ``commit``
     - staging writes and ``PARAM_COMMIT`` in one frame, the active set read back and ``param_regs`` outputs checked, a table read command
     - the commit left out
   * - ``ecc``
     - two sources report double errors in the same clock, both logged in order with identifier and address
     - a single error in place of one double error
   * - ``spy``
     - ``SPY_STATUS`` is polled until armed after ``SPY_RUN`` is written, three events open, one is selected, both groups deliver in the same clock, three packets leave, and the track words, tag, output words, status and region are read back. Two bits flipped in a captured entry are logged as source 30
     - one expected track word
   * - ``format``
     - a runt, an oversized frame and a frame with RX_ER get no reply and are counted as ``RX_FORMAT``
     - the oversized frame cut to the largest legal length
   * - ``malformed``
     - a frame with a wrong protocol version and one announcing five operations in a 64-byte frame that holds four get no reply
     - the second frame announcing four operations
   * - ``mdio``
     - an MDIO write checked bit for bit at the pins, and a read whose data comes back in ``MDIO_STATUS``
     - one bit of the expected write frame
   * - ``spy_tb``
     - ``spy`` alone (``sim/host/spy_tb.sv``) with both groups in step in every clock: an event of 64 tracks (four on each lane) between two events that are not selected, then four full-load events of 144 tracks back to back in mode 1, then an event of 32 tracks in a third capture. Each capture waits for armed. Every track and tag, the output words, regions and the overrun flag are checked, and every entry left unwritten must read tag 0 and a zero word. Before each full-load event a single error is planted in the entry that group 1 writes first, and the event starts just after the scrubber has read it. Single errors on captured entries of both ports are scrubbed, and no double error is reported
     - ``in_step``: one expected track word. ``full_load``: the scrubber's write-back allowed over port B writes
   * - ``spy_tag_tb``
     - ``spy`` alone (``sim/host/spy_tag_tb.sv``) through 26 captures: one event of 144 tracks, four full events in mode 1, then 24 events in mode 0 with tracks 5 and 100 held back and a register-file reset after the eighth of them, so the tag runs from 1 to 10 and, after the reset, from 1 to 15 and on to 1. After every change of ``run``, ``armed`` must stay low for the 288 clocks of the clearing and rise at most 8 clocks after it, and an input read held up meanwhile must not be taken. Every delivered track must carry the present tag and its word, while tracks 5 and 100 of region 0 and six entries of each other region must read tag 0 and zero. In three captures an event opened before ``armed`` must take no region and leave region 0 at zero. The reset must set the tag to 0 and leave six entries as they were
     - none
   * - ``spy_region_tb``
     - ``spy`` alone (``sim/host/spy_region_tb.sv``) on the rule that a region takes only the opening that selected it. In mode 1 with prescale 1, four events take the four regions with 16 tracks and a packet of four words each, and the first event number then opens again with 18 tracks and a packet. In mode 0 the selected number opens twice, then twice more, then a fifth time with every region held. After each step the region table, 18 entries of every filled region and every output word are read back. Every entry must hold the word and tag of the opening that selected its region, entries that opening did not write must read tag 0 and zero, and the output buffer must hold only the packets of selecting openings
     - none
   * - ``ecc_log_tb``
     - ``ecc_monitor`` alone (``sim/host/ecc_log_tb.sv``). Three double errors from sources 3, 17 and 30 must fill entries 0 to 2. A one-clock clear of ``ECC_DOUBLE`` must then bring the count to 0 and all 16 entries to zero, and one more error must go to entry 0 while entries 1 to 15 read zero
     - none
   * - ``read_only``
     - writes to the active set at 0x0110, 0x011E and 0x011F and to ``RES_STATUS`` return 0x03 and change nothing, and a staging write beside them returns 0x00
     - the first write expected to return 0x00
   * - ``eth_reset``
     - one frame-buffer double error and one upset in each of units 14 and 15, then two Ethernet resets by ``RESET_PULSE`` with the crossings' toggles at opposite values. ``RX_GOOD`` and ``REPLIES`` move by exactly the requests sent, and ``ECC_DOUBLE``, the log and the disagreement counts of units 14 and 15 do not move
     - one more request expected
   * - ``phy``
     - a write of ``PHY_CONTROL`` bit 0 is answered, reads back 1, and the PHY reset starts 683 µs later and lasts exactly 1,048,576 core clocks. The testbench's PHY passes no frame meanwhile. Afterwards the bit reads 0, requests are answered and no second reset starts
     - the reset expected to end after a sixteenth of its length
   * - ``counter_tb``
     - the counter bank against a saturating model, with reads in every phase of its carry scan
     - the pending carries forced to zero

The ``eth_reset`` and ``phy`` checks take about 13 ms of simulated time and run only in the full run and in their own planted runs. Not run: resets of each domain alone in mid-traffic and an access in the first clock after each reset, a frame arriving while the buffer is held, ECC errors in the frame buffer's header words and in a reply being sent, engine time-outs, upset injection into the triplicated state, 32-bit saturation of the event counters, and spy truncation.

Resources
---------

The host block maps to 6,803 LUT4, 194 CCU2C, 3,864 flip-flops, 20 TRELLIS_DPR16X4 and 14 DP16KD in the flow's own synthesis of ``host_top`` (7,191 logic cells, runs/host-status.md), against the requirements' 3,000 LUTs for MAC, protocol and spy buffers and 1,500 for the upset counters. runs/host-size.md breaks an earlier synthesis of 7,165 logic cells down by unit and gives the causes. The largest parts are the lane status read, the voter of the 218-bit register-file state, the counter bank, the ECC report multiplexer and the SECDED codecs of the spy buffers. Wide reads are written as AND terms of one-hot selects held in flip-flops, which maps to about half the LUTs of an indexed read.

The block RAMs are 2 for the frame buffer (22 stored bits), 8 for the input spy buffer (141 stored bits) and 4 for the output spy buffer (72 stored bits), 14 of the 32 that the requirements give the MAC, protocol and spy buffers.

Weak points
-----------

- The counters, the double-error log, the spy buffers' control, the MDIO master and the datapath registers of the MACs and engine are single copies. An upset there spoils a count, a log entry, a capture or one reply. The request toggles of the three handshakes are single copies too.
- A disagreement is counted through ``sync_pulse`` from the Ethernet domains, so two disagreements within three ``core_clk`` cycles count once.
- ``ECC_SINGLE`` counts clocks, so corrected errors of several sources in one clock count once. The scrubbers of ``secded_ram`` correct single errors without reporting them, so scrubbed singles are not counted at all.
- At power-up and in an Ethernet reset the PHY is held in reset only as long as the Ethernet domain, about 2.7 µs for a ``RESET_PULSE`` reset, far shorter than the reset pulse that common PHYs need.
- An MDIO write can power down or isolate the PHY through its own control register. Register access then ends until reconfiguration, because the host has no other path to the board.
- Words of the frame buffer outside a request being served are not scrubbed, because the receive MAC may be writing them. Every word is rewritten by the next request before it is read.

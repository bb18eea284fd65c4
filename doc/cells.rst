Common cells and the input receiver lane
========================================

The shared cells live in ``rtl/common`` and the receiver lane behind each input lane's I/O cells lives in ``rtl/rx``. Every block RAM of the design goes through the SECDED wrapper, every clock crossing uses one of the synchronizers below, and the triplicated units take their resets from ``tmr_reset_sync``. Resets are active high, asserted asynchronously and released on the clock (the output of ``rst_sync``). The shared cells and most of the receiver take them asynchronously, while most units of the core, the lanes and the output link (the seeding RAMs, the formatter and the lane datapath among them) take them on the clock.

SECDED RAM
----------

``secded_ram`` is a block RAM with a read and write port A, a read-only port B on its own clock, and a scrubber that uses the idle cycles of port A. Port A must be on the core side, whose clock never stops. Both ports return data two clocks after the request (``a_rvalid`` and ``b_rvalid``), with ``*_single`` for a corrected word and ``*_double`` for an uncorrectable one. ``secded_tdp`` is the same RAM with a writable port B, a ``b_rst`` and a ``scrub_rd_ok`` input, and is what ``dcfifo`` uses.

The code is a Hsiao code built by ``secded_pkg`` for ``DATA_W`` up to 502 (ten check bits). The check width is the smallest r whose odd-weight columns of weight 3 and up cover the data bits, and the columns are taken in order of weight, then value. Check bits are stored above the data bits. A zero syndrome is clean, a syndrome equal to a data column or of weight one is corrected, and any other syndrome is flagged double. With ``double`` set the decoder returns the stored data bits unchanged. That data is not valid, and no user relies on it: the lane queue marks the request with its ``ecc`` bit, the resolution table, the register engine, the receiver FIFO and the seeding RAMs act on the flag or pass it on with the word, and the spy buffers ignore the per-read flags and report the error through ``err_double`` only.

.. list-table::
   :header-rows: 1

   * - ``DATA_W``
     - Check bits
     - Stored width
     - DP16KD (``synth_ecp5``)
   * - 9 (lane FIFO beat and drop flag)
     - 5
     - 14
     - 1 at 1024 words
   * - 12
     - 6
     - 18
     - 1 at 1024 words
   * - 36 (default, 512 words)
     - 7
     - 43
     - 3

The array infers true dual-port DP16KD in ``synth_ecp5``, which is limited to 18 bits per port, so 18 stored bits per block RAM is the most a dual-port instance can use.

The input spy buffer relies on the zeros as well, because it returns them for every entry until its first arming. After that each arming clears the entries that captures can write.

Coder structure
~~~~~~~~~~~~~~~

Most of the logic of a SECDED RAM is in its two decoders, and most of a decoder is the XOR network that forms the syndrome. To keep it small, syndrome bits share XOR terms:

- ``secded_pkg::share_plan`` groups up to four data columns of one weight that differ in a single row, for example four of the weight-5 columns that hold rows 0 to 3 and one other row. The XOR of a group is formed once and fed to every row the group has in common, so every member after the first saves one LUT4 input in each of those rows.
- Groups are taken in order of the inputs they save, then by their rows in common, until no group saves more than the LUT4 it costs. At 212 data bits the plan has 52 groups and the rows drop from about 100 inputs each to at most 27 terms.
- Each row is then built as a tree of 4-input XORs with the check bit as one more leaf. The data bits that feed a row on their own are XORed by fours and enter the tree at the same level as the shared terms, so a shared term adds no LUT level.

The decoder compares the syndrome with each column and looks ``single`` and ``double`` up from the syndrome in a constant table. ABC maps the compare and the flags to about 1.3 LUT4 per data bit, close to the one LUT4 per bit that the final XOR needs, so they were left as they are.

The encoder forms each check bit with one reduction XOR. The same shared terms made it a third smaller, but they lowered ``a_clk`` of a 212-bit ``secded_ram`` out of context by about 2.5 MHz, so the encoder was left as it was (runs/secded-timing.md). A read-only port B (``secded_ram``) has no encoder, which also keeps an unused encoder out of netlists that keep the hierarchy.

Scrubber
~~~~~~~~

While ``scrub_en`` is high, the scrubber reads ``scrub_addr`` in a cycle where ``a_en`` is low. The decoded word and its flags are registered in the next clock, and the scrubber decides one clock after that, so its state and the error log never hang on the block RAM output. Without an error it moves on to the next address. On a single error it writes the corrected word back in the next cycle where ``a_en`` is low, but only when ``scrub_wb_ok`` is high in that cycle and port A has not written that address since the scrub read. Otherwise the write-back is dropped and the next sweep finds the word again. ``scrub_addr`` holds the address of the word being read or written back, so the owner can derive ``scrub_wb_ok`` from it combinationally. The owner must hold ``scrub_wb_ok`` low wherever port B may read that address during the write-back, because a DP16KD read that meets a write on the other port returns undefined data.

A scrub read needs one idle port A clock and an address takes at least three clocks, so a sweep of 512 words takes at least 1,536 clocks. ``scrub_sweep_done`` pulses after the last address.

``scrub_single`` pulses for one ``a_clk`` cycle in the clock after each write-back of a corrected word. A dropped write-back is not reported, so a word that the scrubber may not write back (``scrub_wb_ok`` held low) is counted only by the read that corrects it, and a word is never counted twice by the scrubber.

``err_double`` pulses for one ``a_clk`` cycle with ``err_addr`` for every double error found by a port A read, a scrub read or a port B read. For a port A read it comes one clock after ``a_double``, three clocks after the request. Port B errors are taken from ``b_double`` and cross to ``a_clk`` through a handshake. A port B error found while the previous one is still crossing is flagged on ``b_double`` but not logged by address.

Timing
~~~~~~

The block RAM output has no output register, and the DP16KD clock-to-output is then 4.85 ns at grade 7 (0.84 ns with ``REGMODE`` set to ``OUTREG``). Because both ports return registered, corrected data two clocks after the request, that 4.85 ns and the whole decoder share the second clock. The decoder is a syndrome tree, written as four levels of 4-input XORs at 221 stored bits and three at 43, followed by the compare against each column and the final XOR. Each LUT level costs about 0.9 ns with its routing, and the default ``synth_ecp5`` mapping reaches 8 to 9 LUT levels in all at 221 stored bits. This path does not meet 96 MHz out of context at 43 or 221 stored bits (runs/secded-timing.md).

The output register of the DP16KD cannot help within two clocks, because it adds a clock in front of the decoder, and ``synth_ecp5`` does not set ``REGMODE`` when it infers the RAM. Splitting the decoder around the output flip-flops leaves the correction in front of the user's own logic. In a trial with the raw word registered and the decoder in a clock of its own, the decoder met 128 MHz at 43 stored bits but reached only 98 MHz at 243, so the widest RAMs would need a fourth clock with the syndrome registered.

Upset injection
~~~~~~~~~~~~~~~

The array is the instance ``u_array`` (module ``secded_mem``) and the stored words are its variable ``mem``, with the check bits above the data bits. In simulation a testbench flips a stored bit with a task, and reads a stored word with ``peek``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Array
     - Hook
   * - ``secded_ram``
     - ``<instance>.u_tdp.u_array.mem``
     - ``<instance>.flip_bit(addr, bit)``
   * - ``secded_tdp``
     - ``<instance>.u_array.mem``
     - ``<instance>.u_array.flip_bit(addr, bit)``
   * - ``dcfifo``
     - ``<instance>.u_ram.u_array.mem``
     - ``<instance>.u_ram.u_array.flip_bit(addr, bit)``
   * - ``rx_lane``
     - ``<instance>.u_fifo.u_ram.u_array.mem``
     - ``<instance>.u_fifo.u_ram.u_array.flip_bit(addr, bit)``

The flip uses a non-blocking assignment, so it lands at the end of the time step. The tasks are left out of synthesis (``SYNTHESIS`` is defined by ``read_slang``).

Dual-clock FIFO
---------------

``dcfifo`` carries words of ``BEATS`` beats of ``BEAT_W`` bits through one ``secded_tdp``. Each beat is one RAM entry, so a word of 160 bits fits one block RAM as 20 beats of 8 bits. Pointers count entries and cross as Gray codes through two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``BEAT_W``
     - 10
     - bits per beat
   * - ``BEATS``
     - 1
     - beats per word, beat 0 in the top bits of ``r_data``
   * - ``ADDR_W``
     - 9
     - entries, 2\ :sup:`ADDR_W`
   * - ``DROP``
     - 0
     - the last beat carries ``w_drop``, and a dropped word never reaches the reader
   * - ``CORE_READ``
     - 1
     - the read side is the core side, whose clock never stops

The writer offers beats one at a time. ``w_ready`` for the first beat of a word needs room for the whole word, and once a word has started ``w_ready`` stays high for its remaining beats unless the FIFO is flushed. The writer must always complete a word. The reader reads one entry per read clock as soon as its write pointer has crossed, so the reads of a word overlap its writes, and ``r_valid`` rises about four read clocks after the last beat crosses. The reader holds one word in ``r_data`` and assembles the next behind it.

A read returns two clocks after it is issued, and the reader sees a stall only when ``r_ready`` falls, so the beats still in flight then wait in a skid register of three beats. The reader issues a read in every clock in which an entry waits and fewer than ``BEATS`` + 3 beats are out of the RAM and not yet in ``r_data``. With ``r_ready`` held high a word therefore leaves every ``BEATS`` read clocks (every clock at ``BEATS`` = 1), and a reader whose beat rate is above the writer's never holds the writer off. Up to two words and three beats sit outside the RAM.

The scrubber runs on port A, which sits on the core side:

- With ``CORE_READ`` set, port A reads and scrubs and port B only writes. Scrub reads and write-backs are allowed only on entries written and not yet read, which the writer cannot reach before the read pointer passes them. Every other entry is rewritten before use. A reader that reads in every clock leaves the scrubber no idle clock, so the sweep waits until the FIFO runs empty or the reader stalls.
- With ``CORE_READ`` clear, port A writes and scrubs and port B reads. The reader may be reading any committed entry, so the scrubber only checks and logs, and singles are corrected on the read path. A FIFO whose read clock never stops should take the core side on the read side so that its entries are also written back.

Either side's reset flushes both sides. Each reset reaches the other side through a reset synchronizer, so it is applied there asynchronously and released on that side's clock. Neither port moves a beat until both sides have left reset, which keeps the rule that no port accepts a transfer while the logic behind it is in reset.

Synchronizers
-------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Rule
   * - ``sync_bit``
     - level, ``WIDTH`` independent bits
     - two flops, bits are not coherent with each other
   * - ``sync_pulse``
     - single-cycle pulse
     - toggle and two flops, pulses must be at least three destination clocks apart, none is given while ``dst_rst`` is asserted
   * - ``sync_gray``
     - Gray pointer
     - two flops, with the binary value of the synchronized code
   * - ``sync_handshake``
     - multi-bit value
     - toggle request and acknowledge, ``dst_data`` is held from the request until the acknowledge returns, both ports shut while either side is in reset
   * - ``rst_sync``
     - reset
     - asynchronous assert, release after ``STAGES`` clocks

The data path of ``sync_handshake`` is not synchronized and needs a maximum-delay constraint of one destination clock period. The synchronizer flops carry ``async_reg`` and are named ``meta`` and ``chain`` (``stage`` in ``sync_pulse``) for the crossing list.

The toggles of both cells, the held value and the synchronizer flops have no reset and start from their power-up values. A reset therefore never moves a toggle, and a reset of either side alone cannot make a pulse or a transfer on the other side. The rules are:

- ``sync_pulse`` has no source reset. A source in reset sends no pulse, and pulses that arrive while ``dst_rst`` is asserted are dropped.
- In ``sync_handshake`` each side's reset reaches the other side through flops on that side's clock, so it is asserted there two to four clocks later and released on that clock. ``src_ready`` is low while either side is in reset, and ``dst_valid`` is low as well. While it is shut, the destination takes the synchronized request as acknowledged, so after the resets the two toggles agree and the source opens only once that acknowledge has crossed back.
- A transfer that meets a reset of either side is delivered once or dropped. It is never repeated, and no value appears that the source did not send.
- The acknowledge is re-aligned cleanly when a reset lasts at least four clocks of the other side, which every reset of the design exceeds.

Triplication
------------

``tmr_vote`` is a bitwise two-of-three vote with a ``mismatch`` flag for the disagreement counters. ``tmr_reset_sync`` holds three reset synchronizers, ``u_copy0``, ``u_copy1`` and ``u_copy2``, each driving the reset of one copy of a triplicated unit on ``rst_copy[i]``, and a voted branch ``rst_voted`` for untriplicated logic. An upset in one chain resets only its own copy, which then reloads from the vote of the other two. The chains release on the same edge and the vote is monotone, so the voted branch does not glitch on release.

The three copies carry ``(* keep_hierarchy *)`` and ``(* keep *)``. Note that ``read_slang`` flattens the design by default and the attributes are then lost, so the three chains merge into one. The synthesis script must read the sources with ``read_slang --keep-hierarchy`` (or ``--best-effort-hierarchy``). With it, ``synth_ecp5`` keeps six flip-flops for the default two-stage cell, and without it we saw the copies merge.

CRC
---

``crc8`` is the CRC-8 of the input lane frame (0x07, preset 0xFF, no reflection, no final inversion), one byte per clock. Because there is no final inversion, running a message and then its CRC byte through the cell leaves zero, which the frame parser uses as its check. ``crc32`` is the IEEE 802.3 CRC-32 without reflection (preset all ones, output inverted, most significant bit first), taking up to eight bytes per clock from bits 63:56 down. ``bytes`` gives the number of leading bytes used in each word (1 to 8, and 0 or any value above 8 taken as 8). Both restart from the preset with ``clear``, and with ``clear`` and ``en`` together the byte or word is the first of the message.

8b/10b
------

``enc8b10b`` and ``dec8b10b`` take one symbol per clock. Bit 0 of a code is ``a`` and is sent first, so a code is abcdei fghj from bit 0 to bit 9. The encoder accepts the twelve control codes K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7, and a K request for any other byte sends that byte's data code. Both disparities are encoded ahead of the running disparity register, so only a select sits in that loop.

The decoder looks up the 6b and 4b sub-blocks in constant tables that give the decoded bits, the disparity of each sub-block and whether it is valid for the running disparity. Its verdicts on all 2,048 codes and disparities are those of the encoder's output set.

.. list-table::
   :header-rows: 1

   * - Received code
     - ``out_code_err``
     - ``out_disp_err``
     - Next running disparity
   * - produced from the present disparity
     - 0
     - 0
     - from the code
   * - produced only from the other disparity
     - 0
     - 1
     - from the code
   * - not produced from either
     - 1
     - 0
     - by the code's weight, unchanged if balanced

The decoder output is two clocks behind its input.

Receiver lane
-------------

``rx_lane`` takes the 4 bits per ``rx_clk`` cycle from the lane's IDDRX2F (oldest bit in bit 0) and drives the lane's DELAYF. Behind it are the gearbox and comma aligner (``rx_align``), the decoder, the eye training (``rx_train``), the frame parser and FIFO writer (``rx_frame``), and the lane FIFO of 20 beats of 8 bits with the drop flag and 1,024 entries in one DP16KD, with the core on the read side. The writer checks the room in steps of 16 entries, so the FIFO takes at least 48 whole words. The lane builds this FIFO itself on ``secded_tdp``, ``sync_gray`` and ``rst_sync`` with the pointer, reset, room and scrub rules of ``dcfifo``, and assembles the read word in a shift register, because the indexed beat write of ``dcfifo`` maps to a barrel shifter across the 160-bit word. The reader issues one read per ``core_clk`` cycle while entries wait and fewer than 20 beats are out of the RAM and not yet in ``fifo_word``. It reads on into the next word while ``fifo_word`` is empty, because the assembled word then moves no later than the clock in which the first of those beats returns, so no beat meets a full assembly and no skid is needed. With ``fifo_ready`` held high a word leaves every 20 ``core_clk`` cycles. After a stall the reads of the next word start one clock after the stalled word moves, and up to two words sit outside the RAM.

Alignment
~~~~~~~~~

The gearbox packs the 4-bit groups into 10-bit chunks, one every 2.5 clocks. The aligner shifts the incoming bits through a 13-bit register and tests four comma positions per clock for K28.5 of either disparity. In the hunt it takes the first offset where K28.5 appears, and it declares lock after three more K28.5 at that offset. Once locked it keeps its offset until it is told to relock, so a stray comma in corrupted data cannot move it. Lock is dropped when 8 symbol errors fall within one of the successive 64-symbol windows that follow the end of training, whose count restarts at each window's end (``LOSS_ERRORS``, ``LOSS_WINDOW``), and the lane then retrains.

Eye training
~~~~~~~~~~~~

Training runs on the live stream. The DELAYF is loaded with ``delay_loadn`` (its tap is then ``LOAD_TAP``, which must equal the DELAYF ``DEL_VALUE``) and moved one tap per four clocks to the last good tap, or to ``FIRST_TAP`` before any training has succeeded. At each tap the lane waits for comma lock, and if none comes within ``ALIGN_TIMEOUT`` symbols it moves ``STEP`` taps up and tries again. Once locked, the alignment is held and the lane counts code and disparity errors over ``WINDOW`` symbols at each tap after ignoring ``SETTLE`` symbols. From the tap where lock came it probes outward ``STRIDE`` taps (8) at a time in each direction until a probe shows errors, then halves the gap down to one tap to find each edge of the eye, and moves to the middle of the clean taps. The alignment is held throughout, so a probe that jumps past the edge into the next bit still shows errors. A last window at the middle must be clean, or training starts again at the lock step.

The chosen tap is kept in a register without reset, so training after a group reset starts from it. A sweep of the data-to-clock phase over one bit in steps of 0.01 bit through ``rx_io`` and the primitive models (``sim/rx/rx_sweep_tb.sv``, runs/rx-lock.md) locks every phase within 34.5 µs, and within 21.9 µs after a group hold, with at least 0.44 bit of margin to a data edge. We assumed that ``delay_direction`` high decreases the delay and that one MOVE pulse moves one tap. The I/O wrapper must confirm both.

Frame parser
~~~~~~~~~~~~

The parser runs only while the lane is trained and locked. It follows the specification's input lane frame. K28.5 outside a frame is ignored.

- K27.7 starts a header. The five header bytes must be data symbols without error and must leave the CRC at zero. A good header writes a frame start word. A bad header is counted as a CRC error, and the whole frame is ignored up to the next K27.7, so the event builder sees no words of that frame from this lane.
- Each track is 16 bytes and its CRC. A track with a CRC failure, a code or disparity error, or any K symbol inside it is dropped, and the tracks around it are kept. Positions count every track sent, so a dropped track leaves a gap.
- A track count above 9 is clipped to 9 and flagged in the start word, and the announced tracks above 9 (count − 9) are added to ``status_dropped`` when the header passes, whether they are sent or not. The symbols of further tracks, and any data between the last track and K29.7, are skipped and flag the end word. Tracks sent beyond the header's count are not counted in ``status_dropped``.
- K29.7 writes the frame end word. A K27.7 or K29.7 inside a track drops that track and ends the frame, and losing lock inside a frame also writes an end word with its drop flag.
- The lane number in the header is compared with the ``LANE`` parameter, and a mismatch is counted in ``status_lane_errors``. The frame is kept.

Every word is written beat by beat as its bytes arrive, and the last beat of a track carries its verdict, so a track is visible to the core within a few clocks of its CRC byte and a dropped track is discarded inside the FIFO. A word starts only if the FIFO has room for all 20 beats. A frame that the parser's 16-entry token queue cannot hold whole is dropped and its tracks are counted. A word that finds no room is left out and counted, a track left out sets the end word's drop flag, and a frame whose start word was left out loses all its words. Since nothing upstream can wait, the lane never pushes back on the link.

A clock that stops inside a track leaves that track's beats without their last beat, so the core never sees the partial track. The group reset that follows flushes the FIFO. A core reset reaches the lane through a synchronizer, and the writer then drops the rest of the open frame, so that frame's end word is missing.

FIFO words
~~~~~~~~~~

The words are those of the specification's receiver FIFO word, in ``fifo_word`` with bits 159:0. For the event builder:

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Written
     - ``evt``
     - ``pos``
     - ``flags``
     - ``track``
   * - 1, frame start
     - after a good header
     - header event number
     - 0
     - bit 0 lane flag (track-finder overflow), bit 1 count clipped to 9
     - zero
   * - 0, track
     - for each track that passed, in order
     - of its frame
     - position 0 to 8 in the frame
     - zero
     - the track word
   * - 2, frame end
     - at K29.7, or when the frame is cut off
     - of its frame
     - tracks written for this frame
     - bit 2 a track was dropped or cut off, or the frame was cut off
     - zero

A frame start is always followed by that frame's tracks and then its end, except when the lane's clock stops or the FIFO is flushed, in which case the end is missing. The word arrives with ``fifo_single`` when a beat was corrected and ``fifo_double`` when a beat was uncorrectable. The builder must treat a word with ``fifo_double`` as lost.

Status
~~~~~~

The status is collected in ``rx_clk`` and carried to ``core_clk`` through a handshake, so it lags by a few clocks. The counters saturate and clear with ``rx_rst``. The core-side outputs clear as soon as ``rx_rst`` or ``core_rst`` is asserted, through the reset synchronizer of the FIFO's core side, and read zero until the first status after the reset has crossed.

.. list-table::
   :header-rows: 1

   * - Output
     - Width
     - Meaning
   * - ``status_locked``
     - 1
     - comma lock
   * - ``status_trained``
     - 1
     - training finished, frames are accepted
   * - ``status_tap``
     - 7
     - chosen DELAYF tap
   * - ``status_code_errors``
     - 16
     - code and disparity errors while trained
   * - ``status_crc_errors``
     - 16
     - header and track CRC failures
   * - ``status_dropped``
     - 16
     - tracks dropped for any cause, including announced tracks above 9 and tracks left out of a full FIFO
   * - ``status_lane_errors``
     - 16
     - headers naming another lane

The lane's FIFO also gives ``scrub_sweep_done``, ``err_double`` and ``err_addr`` (entry address) in ``core_clk``, with ``scrub_en`` as input.

Latency
~~~~~~~

From the CRC byte of the last track at the lane's cells to ``fifo_valid``, we estimate about 12 ``rx_clk`` cycles (gearbox, aligner, decoder, check and last beat) and 6 ``core_clk`` cycles (pointer crossing, read and assembly), or about 0.15 µs. This figure has not been measured in simulation yet.

Verification
------------

The unit tests are listed in ``tests/ci.d/common.txt``. Each runs in Verilator with timing, and each has a planted run (``+plant``) that must be caught by its own checks.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Planted fault
   * - ``secded_tb``
     - widths 36 and 12: column weights and uniqueness, every single-bit error corrected on both ports, every pair of bits flagged double on both ports and logged with its address, scrub write-back of 16 planted errors with one ``scrub_single`` pulse each, no write-back and no pulse without ``scrub_wb_ok``, no write-back over a write that lands on the scrubber's verdict or while its write-back waits, double errors found by the scrubber. Widths 5, 9, 16, 36, 212 and 232 on the encoder and decoder alone: check bits, every single and every double error and every syndrome on three words (all zeros, all ones, random), against data, ``single`` and ``double`` computed from the columns in the testbench
     - a third bit flipped beside a single error, and beside one double error of each width
   * - ``code8b10b_tb``
     - a stream sending all 256 data codes and the twelve control codes from both disparities through encoder and decoder, and the decoder's verdict on all 1,024 codes from both disparities against an independent Python table (1,848 single-bit flips of valid codes leave the code set)
     - one line bit flipped on the way to the decoder
   * - ``crc_tb``
     - 203 messages for each CRC against a Python reference, the published check value 0xFC891918 of "123456789", partial last words, and a zero CRC-8 after the check byte
     - one message bit flipped
   * - ``dcfifo_tb``
     - 16 beats of 10 bits with the drop flag and the core on the read side, and a 36-bit FIFO with the core on the write side, between clocks whose ratio drifts, with dropped words, random stalls, upsets on stored entries, a reset of each side alone in mid-traffic with a write offered as reset ends, and scrubbing of a stalled FIFO. The read rate with the default parameters and with 16 beats: a writer at 140 MHz fills the FIFO while the 96 MHz reader stalls, after which every read clock (every 16th at 16 beats) must deliver a word, and a writer at 96 MHz offering a beat in every clock for 20,000 clocks must never be held off by a faster reader (140 MHz, 105 MHz at 16 beats)
     - two bits flipped in one stored entry
   * - ``rx_lane_tb``
     - training from a bit phase of 7 bits with a modelled eye of taps 38 to 81, a track with a bad CRC dropped alone, a track with a code error dropped alone, a count of 12 clipped to 9, a 3-bit slip while locked with relock, a clock stopped inside a track, relock after a group reset, scrubbing of a stalled FIFO including a window that wraps past the top address, random reader stalls while tracks are dropped, the read rate (after a stall with 44 words waiting, word k must be taken within 4 + 20·k ``core_clk`` cycles of ``fifo_ready`` rising, and frames of nine tracks without idles must lose no word to a reader stalled for 160 of every 1,000 clocks, with no beat ever returning to a full assembly that cannot move), and four lane resets (two after a clock stop) met by the status handshake idle with its toggles at 0 and at 1, with every core-side status output zero throughout the reset
     - one track byte spoiled without the testbench expecting the drop
   * - ``sync_tb``
     - ``sync_pulse`` and ``sync_handshake`` with a 125 MHz source and 96 MHz destination and with a 96 MHz source and 140 MHz destination: twelve resets of the source, the destination or both between transfers, with the toggles at either value, then twelve in mid-traffic. No pulse is counted that was not sent, every value taken was sent and is newer than the last, nothing is lost between resets, and both ports stay shut while the other side is in reset
     - one pulse left out of the count of pulses sent
   * - ``lint.sh``
     - ``verilator --lint-only -Wall`` of every cell and of ``rx_lane``, and ``read_slang`` of all cells
     -
   * - ``synth_check.sh``
     - ``synth_ecp5`` of ``secded_ram`` (3 DP16KD), ``rx_lane`` (1 DP16KD) and ``tmr_reset_sync`` with ``--keep-hierarchy`` (6 flip-flops)
     -

The lint waivers are: ``MULTIDRIVEN`` on the RAM array (two write ports), ``UNUSEDSIGNAL`` on the port B write inputs of a read-only array and on a handshake ready that is not needed, ``SYMRSVDWORD`` on the decoder's ``double`` port (a C++ keyword, reported when Verilator keeps the decoder as a module of its own), ``PROCASSINIT`` on the training register kept through reset and on the flops of ``sync_pulse`` and ``sync_handshake`` that have no reset, and ``SYNCASYNCNET`` on the lane FIFO's flush.

Not yet done
~~~~~~~~~~~~

- ``rx_lane`` takes 876 LUT4, 72 CCU2C and 1,181 flip-flops in ``synth_ecp5`` (1,074 logic cells with the hierarchy kept, runs/rx-fifo-rate.md), against 650 LUTs per lane in the requirements' estimate. The SECDED RAM with its coders and the pointer synchronizers take about 313 logic cells of it (runs/rx-lane-ooc.md).
- The receiver latency above is an estimate, and no timing run of the cells has been made.
- The eye model in ``rx_lane_tb`` flips bits at random outside the eye and does not shift bits, so a training that slides into the next bit is not exercised.
- ``tmr_vote`` has no unit test of its own.

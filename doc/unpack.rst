Unpack, resolution table and fit parameters
===========================================

Each input group has its own unpack unit in the core clock domain. It takes one track word per clock from the event builder and, seven clocks later, writes one ``track_rec_t`` to the track store and the histogram. The record holds the UPDATE payload of the track with a zero cut, exactly as ``fixed::linearize`` forms it, and the fields that seeding and the smoothers need. One resolution table serves both units and both smoothers. The fit and seeding parameters are held in a staging set written by the host and an active set that the scheduler captures at every event opening.

Unpack
------

The unit has no back-pressure and a fixed latency, so it keeps up with a track on every clock of both groups. The pipeline runs as follows:

1. The track word, slot and track index are registered.
2. The top 12 bits of φ0 select a phase bin, and its first-octant index addresses the sine and cosine table. q/pT is registered with its sign, as its ones' complement when it is negative.
3. The table's line is evaluated (two small products on MULT18X18D), and the weight is found from the folded q/pT.
4. The line and the correction are summed to the octant value.
5. The octant value is folded into the right quadrant. The resolution table is read with ``rbin``.
6. The two cotθ products are formed on two MULT18X18D and registered.
7. The products are rounded half up to 2\ :sup:`-13`. The V entry arrives from the table, and the record is complete.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - a track this clock
   * - ``in_slot``, ``in_trk``
     - in
     - 3, 8
     - event slot and track index, carried to the record
   * - ``in_word``
     - in
     - 128
     - ``track_word_t``
   * - ``tbl_en``, ``tbl_addr``
     - out
     - 1, 6
     - V read, two clocks before the record leaves
   * - ``tbl_v``, ``tbl_double``
     - in
     - 64, 1
     - V entry and its uncorrectable flag, two clocks after the read
   * - ``out_valid``
     - out
     - 1
     - seven clocks after ``in_valid``
   * - ``out_rec``
     - out
     - 277
     - ``track_rec_t``, with ``upd.cut`` zero
   * - ``out_ecc``
     - out
     - 1
     - the V entry of this record had an uncorrectable error

The model takes sin and cos from a 4,096-entry table at the phase bin centres, rounded to 2\ :sup:`-16`. With q the top two bits of the phase bin and j its low 10 bits, the first octant is read at j for j < 512 and at 1023 − j otherwise, where sin and cos swap. The quadrant then gives (sin, cos), (cos, −sin), (−sin, −cos) or (−cos, sin). Each output takes one octant value and, when it is negative, inverts it and adds one, so that the choice and the inversion share the LUT in front of the carry chain. Within the octant, each function is rebuilt per bin i = 16·s + o as base(s) + ⌊delta(s)·o/16⌋ + correction(i), with 32 segments and a 3-bit correction of at least zero. This needs about a third of the LUTs of a plain 512-entry table. The generator fits the segments to the model's own values, taken through ``fixed::linearize``, so each correction is the exact remainder. It stops with an error if the fold fails for any of the 4,096 phase bins or a correction does not fit in 3 bits.

The measurement needs no multiplier. m0 = 8·d0 and m1 = 40·z0 = 32·z0 + 8·z0. The cotθ products need no saturation, because |cotθ·cosφ| ≤ 2\ :sup:`15`·2\ :sup:`16`, so the rounded value stays within 2\ :sup:`16`. The weight is the largest k from 1 to 15 with |q/pT| ≤ ⌊2\ :sup:`15`/k⌋, or zero. The bounds fall with k, so this equals the model's count of k·|q/pT| ≤ 2\ :sup:`15`, and it needs no product. A negative q/pT is compared as its ones' complement against the bound less one, so no negation is needed. The 15 comparisons with constants are written bit by bit, because Yosys made each of them a carry chain of its own. They take the clock after the fold, as the negation and the comparisons together once limited the clock to about 110 MHz.

The sine and cosine table and the default resolution table are generated SystemVerilog case statements (``rtl/core/unpack_sincos.sv`` and ``rtl/core/restable_rom.sv``), written by ``model/tools/restable_tables.cpp`` from the model's own functions. They carry ``rom_style = "logic"``, because Yosys otherwise infers a block RAM for a registered table, and such a RAM would have neither ECC nor a scrubber.

Resolution table
----------------

The table has 64 bins in two SECDED RAMs behind ``secded_ram``, both in the core clock domain. The V RAM holds ``res_v_t`` (v00, v01, v11 and the two exponents, 64 bits). The G RAM holds ``res_g_t``, six gain entries of an 18-bit mantissa and a 5-bit shift (138 bits), where element 2i + j is row i (q/pT, φ, cotθ) and column j (d0, z0). Reads take two clocks on every port.

.. list-table::
   :header-rows: 1

   * - RAM port
     - V RAM
     - G RAM
   * - B (read only)
     - unpack unit of group 0
     - smoother 0
   * - A
     - unpack unit of group 1, then loader and host commands, then the scrubber
     - smoother 1, then loader and host commands, then the scrubber

The readers on port A always win it. A loader or host operation runs only in a clock where both port A readers are idle, and it then acts on both RAMs in the same clock. The scrubber takes every remaining idle clock of port A. A group delivers at most 72 tracks per 307-clock event period, so a host command waits a few clocks at most in normal traffic. Under a sustained stream on group 1 it waits until the stream pauses.

After the table reset (the register-file reset, released only at power-up or by a full reset) the loader copies the 64 default bins into both RAMs, one bin every second clock while port A is idle, and ``loaded`` rises about 130 clocks after the reset. Host access is held off until then. A core reset does not touch the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Meaning
   * - ``v_en[2]``, ``v_addr[2]``, ``v_data[2]``, ``v_double[2]``
     - in, in, out, out
     - V reads of the two unpack units
   * - ``g_en[2]``, ``g_addr[2]``, ``g_data[2]``, ``g_double[2]``
     - in, in, out, out
     - G reads of the two smoothers
   * - ``host_valid``, ``host_ready``, ``host_we``, ``host_addr[4]``, ``host_wdata[32]``
     - in, out, in, in, in
     - host access, taken in a clock where both valid and ready are high
   * - ``host_rdata[32]``, ``host_rvalid``
     - out
     - read data, one clock after the access
   * - ``host_read_only``
     - out
     - ``host_addr`` names a read-only register. A write there is taken and writes nothing
   * - ``loaded``
     - out
     - defaults loaded, the table may be read
   * - ``sweep_done[2]``, ``err_double[2]``, ``err_addr[2]``
     - out
     - scrubber sweep and double-error log of the V and G RAMs

The host works through holding registers. It writes an entry into them and then writes ``RES_CMD`` to store them in a bin, or it writes ``RES_CMD`` with the read bit and reads them back. While a command is under way ``host_ready`` is low. The holding registers are not cleared by the table reset, so after a reset they still read back what they held before it.

Port A takes its write data from one register per RAM. While the table loads, this register holds the default entry of the next bin, and otherwise it copies the holding registers on every clock. A command reaches the RAMs at least one clock after the ``RES_CMD`` write, and the holding registers cannot change in between, so the register always holds the entry that the command stores.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
   * - 0x0 to 0x2
     - ``RES_V00``, ``RES_V01``, ``RES_V11``
     - bits 17:0, signed mantissa of vhat
   * - 0x3
     - ``RES_VEXP``
     - bits 4:0 ``v_exp0``, bits 12:8 ``v_exp1``
   * - 0x4 to 0x9
     - ``RES_G0`` to ``RES_G5``
     - gain element 2i + j, bits 17:0 mantissa, bits 28:24 shift
   * - 0xa
     - ``RES_CMD``
     - bits 5:0 bin, bit 8 write V, bit 9 write G, bit 10 read both into the holding registers (ignored when a write bit is set)
   * - 0xb
     - ``RES_STATUS``
     - read only, bit 0 loaded, bit 1 the last command read found an uncorrectable error

A bin written while an event is being unpacked takes effect at once, so tracks of that event can see the old and the new entry. The table is meant to be written while the trigger is idle.

Fit and seeding parameters
--------------------------

The host writes the staging set. A write to ``PARAM_COMMIT`` starts the conversion of the staged beam spot into the lane's OPEN state (``fixed::open_state``). The conversion squares the three widths on one shared multiplier and scales them on one shared shifter, which takes seven clocks. In the eighth clock the staging set and its OPEN state become the active set together, unless ``capture_hold`` is high, in which case they wait for it to fall. The host is held off (``host_ready`` low) from the commit until then, so the staging set cannot change under the conversion. The active set therefore changes in exactly one clock, never during a capture, and never to a half-written beam spot.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Format
     - Default
   * - 0
     - ``BEAM_X``
     - signed, LSB 0.5 µm
     - 200 (100 µm)
   * - 1
     - ``BEAM_Y``
     - signed, LSB 0.5 µm
     - −100 (−50 µm)
   * - 2
     - ``BEAM_Z``
     - signed, LSB 5 µm
     - 0
   * - 3, 4
     - ``SIGMA_X``, ``SIGMA_Y``
     - LSB 2\ :sup:`-4` µm
     - 240 (15 µm)
   * - 5
     - ``SIGMA_Z``
     - LSB 1 µm
     - 45,000
   * - 6, 7
     - ``SLOPE_X``, ``SLOPE_Y``
     - signed, LSB 2\ :sup:`-20`
     - 0
   * - 8
     - ``CHI2_CUT``
     - 14 bits, LSB 2\ :sup:`-6`
     - 589 (9.21)
   * - 9
     - ``SEED_THRESHOLD``
     - on the 3-bin sum
     - 12
   * - 10
     - ``NEAR_WINDOW``
     - z0 LSB
     - 2,048
   * - 11
     - ``SECOND_WINDOW``
     - z0 LSB
     - 512
   * - 12
     - ``OUTPUT_DEADLINE``
     - core clocks after the last input word
     - 864 (9.0 µs)
   * - 13
     - ``MISSING_WINDOW``
     - core clocks
     - 48 (0.5 µs)
   * - 14
     - ``INCOMPLETE_TIME``
     - core clocks after a group's start of frame
     - 288 (3.0 µs)
   * - 15
     - ``PARAM_COMMIT``
     - write: commit. Reads as zero
     -

Every register is 16 bits wide in bits 15:0 of the data word. Addresses 16 to 31 are read only. Addresses 16 to 30 read the active set in the same order, and 31 reads as zero. The OPEN state is formed as in the model: x = 4·``BEAM_X``, y = 4·``BEAM_Y``, z = 40·``BEAM_Z`` in L, and the covariance from the squared widths with the scales of ``fixed::open_state``. As in the model, the slopes are stored but do not enter the OPEN state.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Meaning
   * - ``host_valid``, ``host_ready``, ``host_we``, ``host_addr[5]``, ``host_wdata[32]``, ``host_rdata[32]``, ``host_rvalid``, ``host_read_only``
     - 
     - host access as for the table, not ready during a commit
   * - ``capture_hold``
     - in
     - high while the scheduler captures the active set, which then does not change
   * - ``params``
     - out
     - ``evt_params_t`` of the active set
   * - ``output_deadline``, ``missing_window``, ``incomplete_time``
     - out
     - active timing registers
   * - ``commit_busy``
     - out
     - a commit is under way

A scheduler that captures ``params`` on a single clock can tie ``capture_hold`` low. A capture longer than a few clocks delays the host by as much. The reset values are the defaults, with the OPEN state computed at elaboration by the same functions that the conversion steps use.

The whole control state is one packed struct, ``param_state_t`` (671 bits), and its next value is ``param_next`` of that state, the host inputs and ``step_data_t``. The multiplier, the shifter and the scale search form ``step_data_t`` from the state alone. A triplicated version keeps three copies of the struct and feeds the vote of the three to this shared datapath and to each copy's ``param_next``, so only the registers, their enables and the voters are built three times.

The shifter takes the round bit from the shifted word and adds it in a 17-bit incrementer, rather than adding the half LSB to the 49-bit word before the shift. The scale search takes the larger of the two leading-one positions instead of comparing the two 32-bit squares. Both forms were proven equal to the model's arithmetic by a Yosys SAT miter over all inputs.

Host reads do not come from the flip-flops of the two sets, because a multiplexer over the 30 registers took about 400 LUT4. Two 16-word LUT RAMs (``read_copy_0``, ``read_copy_1``) repeat every staging write, and each register has one pointer to the copy or the default that holds its staged value and one for its active value.

- A host write goes to the copy that does not hold the register's active value, and the staged pointer follows it.
- The publish copies the staged pointers to the active pointers in the same clock as the active set.
- The register-file reset points both at the defaults.

The copies and pointers sit outside ``param_state_t``. An upset in a copy therefore shows in host reads only, and a triplicated version would have to vote the pointers.

Resources and timing
--------------------

Each unit was synthesized alone with Yosys ``synth_ecp5`` (``make -f Makefile -f sim/unpack/unpack.mk unpack-synth`` and ``unpack-synth-table``), and one unpack unit was placed and routed out of context with nextpnr-ecp5 (``unpack-ooc``, ``--85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 128``).

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Flip-flops
     - DPR16X4
     - MULT18X18D
     - DP16KD
   * - ``unpack`` (one group)
     - 742
     - 82
     - 1,064
     - 0
     - 4
     - 0
   * - ``param_regs``
     - 840
     - 34
     - 613
     - 8
     - 1
     - 0
   * - ``restable`` (both groups)
     - 2,971
     - 9
     - 1,189
     - 0
     - 0
     - 13

Mapped with the hierarchy kept and the LUT4-only ABC script of ``runs/core-input-size.md``, one unpack unit takes 684 logic cells (LUT4 plus two per CCU2C), ``restable`` 3,204 and ``param_regs`` 713, the last with two logic cells for each DPR16X4. The two units and the table thus take 4,572 of the 7,000 LUTs that the requirements give them, and they use 13 of 16 block RAMs and 8 of 24 multipliers.

A plain 512-entry octant table took 1,391 to 2,408 LUT4 over small edits elsewhere in the unit, because ABC mapped it differently each time, and we replaced it with the segmented table. The routed clock of one unit is 158.8, 156.9 and 150.9 MHz on seeds 1, 2 and 3, against 96 MHz in the design and the 128 MHz aim. The critical paths run from the track word and the cosine into the cotθ multiplier and from the octant offset into the rise multiplier.

The parameter registers placed and routed alone (``--freq 96``, seeds 1 and 2) reach 82.7 and 88.0 MHz, so **they miss 96 MHz**. The critical path runs from the conversion step through the shifter into the square registers.

The table placed and routed alone (``--freq 96``, seeds 1 to 3) reaches 68.1, 71.2 and 68.8 MHz, so **it misses 96 MHz** as well. The critical path runs from the G RAM output through the port A decoder of ``secded_tdp`` into ``a_double``, with 14 levels of logic after a block RAM clock-to-output of about 5 ns.

The default table and both SECDED RAMs are kept as netlists of their own (``keep_hierarchy``). The flow reads the design with the hierarchy kept and flattens every other instance. With these three flattened too, the table took 3,707 LUT4 and 1,799 flip-flops, against 2,971 and 1,189 now. Most of the remaining LUTs are in the two RAMs (1,108 LUT4 in ``u_g`` and 601 in ``u_v``), mainly the encoders and decoders of the 138-bit G word on two ports. The default table takes 583 LUT4. Of its 202 bits, 149 vary between bins and all but one of these depend on all six bin bits. Such a bit costs four LUT4 with a PFUMX and an L6MUX21, so the 583 LUT4 are about the least that these bits can take as a lookup table. The LUT4-only script cannot use the wide multiplexers and takes 966 LUT4 for the same table. The write word is registered before the encoders, because ABC once ran for over 20 minutes on the table and encoders as one cone.

Kept as its own netlist, each table RAM maps as one true dual-port array (4 DP16KD for the V RAM and 9 for the G RAM), so the scrubber also covers the data that port B reads. Flattened, Yosys made two pseudo dual-port copies with a shared write port (4 and 10 DP16KD), and a flipped bit in the port B copy was written back only when the host or the scrubber rewrote that word for another reason.

Verification
------------

The testbenches in ``sim/unpack`` run the RTL in Verilator against the model library, and ``tests/ci.d/unpack.txt`` lists them. Each check also runs with a planted fault (``--plant``) that corrupts one expected value, and that run must fail with the checker's name.

.. list-table::
   :header-rows: 1

   * - Check
     - What is compared
     - Planted fault
   * - ``tracks``
     - 10,080 generated full-load tracks, all 4,096 phase bins with field extremes, and 4,000 random words through both units at one track per clock each, then 2,000 with gaps. Every record bit against ``fixed::linearize``, ``track_weight`` and the track word, at a latency of exactly seven clocks. Random G reads on both smoother ports against ``quantize_resolution``
     - ``tracks``: one bit of one expected record. ``gain``: one bit of one expected G read
   * - ``table``
     - all 64 default bins read back through the host against ``quantize_resolution``, 64 random bins written and read back, four events unpacked with the written table, a command held off by a stream on group 1, and the defaults reloaded after a table reset
     - ``table``: one expected V mantissa
   * - ``defaults``
     - the active set after reset and all 15 staged and active registers against ``beam_spot_registers``, ``quantize_cut(9.21)`` and the model's seeding defaults
     - one expected deadline
   * - ``open``
     - 3,000 beam spots (121 edge combinations, the rest random over the whole field and near the generator's widths), the OPEN state against ``fixed::open_state`` bit for bit
     - one bit of one expected OPEN state
   * - ``commit``
     - 4,000 openings, each capturing the active set over three clocks under ``capture_hold``, while the host rewrites the staging set one register at a time and commits at random. Every capture must equal one whole committed set, never an older set than one already seen or already active
     - the cut of one committed set
   * - ``readback``
     - in the same run, host reads of random staged and active registers (about 2,800) against the sets written and committed
     - one bit of the 100th expected read
   * - ``tables``
     - the committed generated tables against a fresh run of the generator
     -
   * - ``synth``
     - Yosys ``synth_ecp5`` of ``unpack`` and ``param_regs`` alone (``restable`` has its own target, ``unpack-synth-table``, which is not in this list). Fails on a missing report, more than 12 multipliers in ``unpack``, or any block RAM outside the table
     -

Upsets in the table RAMs are not injected by these testbenches, so ``out_ecc``, ``v_double`` and ``g_double`` have only been seen low.

Clock and reset plan
====================

Every clock of archerfish-vtx comes from the 40 MHz reference or from a forwarded clock that drifts against it. Three PLLs derive the transmit, core, lane and Ethernet clocks from the reference. The two input groups each bring their own 280 MHz clock, which drives an edge clock and is divided to the group clock. The RGMII receive clock comes from the PHY. The device has no reset pin, so every reset is derived from configuration, PLL lock and the group monitor.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Net
     - MHz
     - Source
     - Cells
   * - ``ref_clk_p``
     - 40
     - board, pin C25 (URC_GPLL0T_IN)
     - CLKI of the three PLLs, ``reset_ctrl`` and ``eclk_start``
   * - ``rx0_eclk``
     - 280
     - pin N6 (PCLKT7_0), ECLKSYNCB on bank 7 ECLK0
     - IDDRX2F of group 0
   * - ``rx0_clk``
     - 140
     - left CLKDIV0, /2 of ``rx0_eclk``
     - group 0 receivers
   * - ``rx1_eclk``
     - 280
     - pin H2 (PCLKT6_0), left ECLKBRIDGECS, bridge ECLKSYNCB on bank 6 ECLK1
     - IDDRX2F of group 1
   * - ``rx1_clk``
     - 140
     - left CLKDIV1, /2 of ``rx1_eclk``
     - group 1 receivers
   * - ``tx_pll_clk``
     - 280
     - tx PLL CLKOP
     - ECLKSYNCB on bank 2 ECLK0 and bank 3 ECLK0
   * - ``tx_clk``
     - 140
     - right CLKDIV0, /2 of the bank 2 edge clock
     - transmitters, ODDRX2F words of both output groups
   * - ``core_clk``
     - 96
     - core PLL CLKOP
     - core units
   * - ``lane_clk``
     - 75
     - lane PLL CLKOS
     - update lanes
   * - ``eth_tx_clk``
     - 125
     - lane PLL CLKOP
     - RGMII transmit data and control
   * - ``eth_tx_clk90``
     - 125, 2 ns after ``eth_tx_clk``
     - lane PLL CLKOS2
     - ODDRX1F of TXC only
   * - ``eth_rx_clk``
     - 125
     - pin A12 (PCLKT0_0), global network
     - IDDRX1F of RXD and RX_CTL, RGMII receive

PLL settings
------------

The ECP5 PLL needs its phase detector between 3.125 and 400 MHz and its VCO between 400 and 800 MHz. Each PLL feeds back from CLKOP, so the VCO runs at the reference times CLKFB_DIV times CLKOP_DIV over CLKI_DIV.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - PFD MHz
     - VCO MHz
     - Outputs
   * - ``tx_pll``
     - EHXPLL_UR
     - 1
     - 7
     - 40
     - 560
     - CLKOP /2 = 280 MHz
   * - ``core_pll``
     - EHXPLL_LR
     - 5
     - 12
     - 8
     - 480
     - CLKOP /5 = 96 MHz
   * - ``lane_pll``
     - EHXPLL_UL
     - 8
     - 25
     - 5
     - 750
     - CLKOP /6 = 125 MHz, CLKOS /10 = 75 MHz, CLKOS2 /6 = 125 MHz at 90°

A secondary output's phase counts from CPHASE = DIV − 1, in whole VCO periods, with FPHASE adding eighths. CLKOS2 has CPHASE 6 and FPHASE 4, so it lags CLKOP by 1.5 VCO periods (2.0 ns, 90° of 125 MHz). The primitive model checks the PFD and VCO ranges and the testbench in ``sim/prims`` measures every output frequency and this phase.

No PLL can make all clocks, because 280, 96, 75 and 125 MHz need VCOs of 560, 480 and 750 MHz. Only the upper-right PLL has a dedicated path from the reference pin. The reference reaches the other two PLLs through general routing, which adds jitter to their input that we have not estimated. The fourth PLL (EHXPLL_LL) is free.

Constraints
-----------

``pnr/archerfish.lpf`` gives a ``FREQUENCY PORT`` for the reference, both forwarded clocks and RXC, and a ``FREQUENCY NET`` for every PLL output and divided clock. nextpnr-ecp5 derives the PLL and CLKDIVF output constraints itself from the dividers (its log says "Derived frequency constraint"), so the net constraints repeat what it computes. It warns when a given figure differs from its own, and ``scripts/pnr_report.py`` counts that warning as a failure, which catches a divider changed without its constraint. nextpnr has no false-path or multicycle exceptions, and it reports paths between unrelated clocks as a maximum delay without a requirement.

Edge clocks and dividers
------------------------

Each left-side CLKDIVF takes only the edge clock of its own index, from bank 6 or bank 7. The two input groups therefore need ECLK0 in one bank and ECLK1 in the other. nextpnr assigns index 1 only to an edge clock that comes through the edge-clock bridge, so group 1's clock passes through the left ECLKBRIDGECS first. The bridge adds insertion delay to group 1's clock, which the DELAYF training absorbs along with the rest of the clock-to-data skew.

Both output banks have their own edge clock from ``tx_pll_clk``, but only the bank 2 edge clock is divided. The ODDRX2F cells of bank 3 take their word clock from ``tx_clk`` and their bit clock from the bank 3 tree. This relies on the two edge-clock trees having a small skew against each other, which nextpnr does not time.

Every edge clock is brought up by ``eclk_start``, a sequencer in the ``ref_clk`` domain:

#. While ``hold`` is high, the divider and the DDR cells are held in reset and the edge clock runs.
#. 16 reference cycles after ``hold`` falls, STOP is asserted.
#. 4 cycles later, with the edge clock stopped, the CLKDIVF and DDR cell resets are released.
#. 4 cycles later STOP is released, so the divider and every IDDRX2F or ODDRX2F word counter start on the same edge.
#. 4 cycles later ``ready`` rises and the domain's reset synchronizer may release.

The testbench in ``sim/prims`` measures 31 reference cycles (0.78 µs) from ``hold`` falling to ``ready``, counting the input synchronizer and the output registers. This fits the 2 µs that the plan's relock budget gives the group domain's reset and alignment. Because the resets are released while the edge clock is stopped, the routed delay from the ``ref_clk`` registers to the DDR cells carries no timing requirement.

RGMII timing
------------

TXC leaves from an ODDRX1F clocked by ``eth_tx_clk90`` and the data from ODDRX1F cells on ``eth_tx_clk``, so TXC reaches the PHY 2 ns after the data changes and the PHY's own transmit delay must be off. On the receive side the IDDRX1F cells sample on RXC directly. This assumes that the PHY adds the 2 ns receive clock delay (RGMII-ID), which is a board setting we have not confirmed.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own clock by a ``tmr_reset_sync``. Each synchronizer gives one branch per triplicated copy (``*_rst_copy``) and a voted branch (``*_rst``) for untriplicated logic.

``reset_ctrl`` holds three copies of its state (``reset_copy``, each kept as its own hierarchy), each with its own power-on count and PLL lock filters. Copy n of a PLL's hold drives copy n of the synchronizers in that PLL's domains, so one upset in the ``ref_clk`` reset state resets at most one copy of the triplicated logic. The ``ref_clk`` logic itself takes the vote of the three power-on resets.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released after
   * - ``ref_clk``
     - configuration
     - 16 reference cycles (0.4 µs), counted from the configuration value of zero
   * - ``tx_clk``
     - tx PLL out of lock
     - lock steady for 256 reference cycles (6.4 µs), then the edge-clock start sequence
   * - ``core_clk``
     - core PLL out of lock
     - lock steady for 6.4 µs
   * - ``lane_clk``, ``eth_tx_clk``, ``eth_rx_clk``
     - lane PLL out of lock
     - lock steady for 6.4 µs. ``eth_rx_clk`` releases only while RXC runs
   * - ``rx0_clk``, ``rx1_clk``
     - the group's ``hold`` input
     - the edge-clock start sequence
   * - receivers of each group (``rx*_clk``)
     - the group's reset above, or the group monitor while the group is lost or its clock is settling
     - the monitor's release phase, through a ``tmr_reset_sync`` on the group clock
   * - register file (``core_clk``)
     - configuration or a full reset
     - the first steady lock of the core PLL, and never again until the next full reset

``phy_reset_n`` follows the ``eth_tx_clk`` reset, so the PHY is held in reset until the lane PLL has locked.

The register file, the parameter registers and the resolution table take ``regs_rst``, which has its own ``tmr_reset_sync`` on ``core_clk``. Its hold is a sticky bit in each ``reset_copy``. The bit is set by the power-on count and by ``full_reset``, and it clears when that copy's core PLL hold first falls. A later loss of lock resets the core domain but not the registers, so the host's settings survive it.

Each domain also takes a hold request from the register file, ORed into the ``rst_in`` of its synchronizer copies (``reset_hold`` bits 0 and 1 for core and lane) or into the ``hold`` input of ``tx_io`` and each ``rx_io`` (bits 2, 3 and 4), which restarts the edge-clock sequence. The Ethernet domains take ``eth_reset``. ``full_reset`` crosses into ``ref_clk`` through two flops in each ``reset_copy`` and restarts every lock filter as well, so every domain is reset with the registers.

The group monitor does not use the ``hold`` input. That input restarts the edge-clock sequence and stops the divided clock, which is the clock the monitor watches, so a monitor that held it would never see the clock return. The monitor's ``group_reset`` is registered in ``core_clk`` and ORed into a second ``tmr_reset_sync`` per group on the group clock (``rx0_receiver_reset``, ``rx1_receiver_reset``), whose voted output resets the group's 16 receivers. The lane FIFOs are flushed by that reset. The monitor's ``flush_done`` is the receiver reset seen in ``core_clk`` with no lane of the group showing a word, and its ``fifo_flush`` output is not used. The receivers start their eye training by themselves when they leave reset, so ``train_start`` is not used either.

The monitors take the register-file reset and keep their phase through a core reset. The builder leaves a core reset with both groups down, so a group whose monitor is up is given a rejoin in the first clock after the core reset ends, and the builder then takes its first header as it comes.

Clock crossings
---------------

The crossings of the integrated design below were collected by reading the RTL of every unit, and no tool has checked that the list is complete. A dual-clock FIFO passes its pointers as Gray codes through two-flop synchronizers, and its data are read from the RAM only after the pointer has crossed. A handshake (``sync_handshake``) holds its data from the request toggle until the acknowledge returns, so the data path needs a maximum delay of one destination period. A level goes through two flops (``sync_bit``), a pulse through a toggle and two flops (``sync_pulse``), and a reset through ``rst_sync`` or ``tmr_reset_sync``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Path
     - Cell
     - Instances
   * - ``rx0_clk``, ``rx1_clk``
     - ``core_clk``
     - receiver lane FIFO, track and frame words
     - FIFO built in ``rx_lane`` on ``secded_tdp``, Gray pointers, core side reads
     - 16, ``gen_rx[g].gen_lane[l].receiver.u_w_ptr_sync``, ``receiver.u_r_ptr_sync``
   * - ``rx0_clk``, ``rx1_clk``
     - ``core_clk``
     - receiver lane status (lock, tap, counters)
     - ``sync_handshake``
     - 16, ``receiver.u_status``
   * - ``rx*_clk`` and ``core_clk``
     - each other
     - each side's reset into the other side of a lane FIFO
     - ``rst_sync``
     - 32, ``receiver.u_core_flush_in_rx``, ``receiver.u_rx_flush_in_core``
   * - ``core_clk``
     - ``rx0_clk``, ``rx1_clk``
     - core reset level for the frame parser, which then drops the rest of the open frame
     - ``sync_bit``
     - 16, ``receiver.u_core_rst_sync``
   * - ``core_clk``
     - ``lane_clk``
     - request queue of each context
     - SECDED RAM written on the core side and read on the lane side, Gray pointers per context
     - 4, ``lanes.g_lane[n].lane_inst.queue``
   * - ``lane_clk``
     - ``core_clk``
     - result queue
     - distributed-RAM FIFO, Gray pointers, read combinationally on the core side after the pointer has crossed
     - 4, ``lane_inst.results``
   * - ``core_clk``
     - ``lane_clk``
     - abort of a context
     - toggle and two flops, generation held until ABORTED
     - 4, ``lane_inst.toggle_meta``
   * - ``core_clk`` and ``lane_clk``
     - each other
     - link state and flush acknowledge
     - two-bit Gray state and two flops
     - 8, ``lane_inst.core_link``, ``lane_inst.lane_link``
   * - ``lane_clk``
     - ``core_clk``
     - double error found by the lane's read port of the request RAM
     - ``sync_handshake``
     - 4, ``queue.ram.u_tdp.u_b_err``
   * - ``core_clk``
     - ``tx_clk``
     - output words
     - 16-word distributed-RAM FIFO (``link.words``) behind a Gray write pointer, read asynchronously on the tx side
     - ``link.u_w_ptr_sync``
   * - ``tx_clk``
     - ``core_clk``
     - read pointer, which gives the words in flight (``inflight``)
     - ``sync_gray``
     - ``link.u_r_ptr_sync``
   * - ``core_clk`` and ``tx_clk``
     - each other
     - each side's reset
     - ``rst_sync``
     - ``link.u_core_rst_tx``, ``link.u_tx_rst_core``
   * - ``eth_tx_clk``
     - ``core_clk``
     - register access, and its answer back
     - ``sync_handshake``
     - ``host.u_access``, ``host.u_answer``
   * - ``eth_rx_clk``
     - ``eth_tx_clk``
     - received frame handed to the protocol engine
     - ``sync_handshake``, and the frame buffer written on the receive side
     - ``host.u_engine.u_frame``
   * - ``eth_rx_clk``, ``eth_tx_clk``
     - ``core_clk``
     - Ethernet counters and disagreement flags
     - ``sync_pulse``
     - 10, ``host.g_rx_pulse``, ``host.g_tx_pulse``, ``host.u_rx_mismatch``, ``host.u_tx_mismatch``
   * - ``eth_tx_clk``
     - ``core_clk``
     - double error in the frame buffer
     - ``sync_handshake``
     - ``host.u_buffer_error``
   * - ``core_clk``
     - ``eth_rx_clk``, ``eth_tx_clk``
     - board MAC address, a static register
     - ``sync_bit``, 48 bits, not coherent while it changes
     - ``host.u_mac_rx``, ``host.u_mac_tx``
   * - ``core_clk``
     - every domain, ``ref_clk``
     - ``reset_hold`` and ``eth_reset`` from the register file
     - ``rst_in`` of the domain's ``tmr_reset_sync``, or ``hold`` of ``eclk_start`` (bits 2 to 4), asserted asynchronously and released on the domain's or the reference clock
     - ``core_reset``, ``lane_reset``, ``eth_tx_reset``, ``eth_rx_reset``, ``tx_io``, ``rx0_io``, ``rx1_io``
   * - ``core_clk``
     - ``eth_tx_clk``
     - PHY reset request
     - ``sync_bit``
     - ``phy_reset_sync``
   * - every domain
     - ``core_clk``
     - reset levels read by the host (``RESET_STATUS``)
     - ``sync_bit``
     - ``domain_reset_sync``
   * - PLL LOCK
     - ``core_clk``
     - lock levels read by the host (``PLL_STATUS``)
     - ``sync_bit``
     - ``host.u_regs.u_locked``
   * - PLL LOCK
     - ``ref_clk``
     - ``*_pll_locked``
     - two flops in each ``reset_copy``, cleared asynchronously on loss of lock
     - 9
   * - ``core_clk``
     - ``ref_clk``
     - ``full_reset``
     - two flops in each ``reset_copy``
     - 3
   * - ``ref_clk``
     - every PLL domain and the register file
     - ``*_pll_hold``, ``regs_hold``, three copies each
     - ``tmr_reset_sync``, two stages per copy
     - 6
   * - ``ref_clk``
     - edge clocks
     - ``eclk_stop``
     - ECLKSYNCB resynchronizes STOP to its own clock
     - 3
   * - ``ref_clk``
     - ``rx*_clk``, ``tx_clk``
     - ``divider_reset``
     - released only while the edge clock is stopped
     - 3
   * - ``ref_clk``
     - ``rx*_clk``, ``tx_clk``
     - ``ready``
     - ``tmr_reset_sync``, two stages per copy
     - 3
   * - a SECDED RAM's port B clock
     - its port A clock
     - double error found on port B
     - ``sync_handshake``, inside ``secded_tdp``
     - every dual-clock ``secded_tdp``
   * - ``rx0_clk``, ``rx1_clk``
     - ``core_clk``
     - group clock watch, the top bit of a free-running divide-by-four counter
     - two flops, sampled as a toggle and never as data
     - 2, ``gen_monitor[g].monitor.toggle_sync``
   * - ``core_clk``
     - ``rx0_clk``, ``rx1_clk``
     - receiver reset requested by the group monitor
     - flop in ``core_clk``, then ``tmr_reset_sync``, two stages per copy
     - 2, ``rx0_receiver_reset``, ``rx1_receiver_reset``
   * - ``rx0_clk``, ``rx1_clk``
     - ``core_clk``
     - receiver reset level, for the monitor's flush acknowledge and ``RESET_STATUS``
     - ``sync_bit``
     - ``group_reset_sync``, ``domain_reset_sync``

The event builder itself runs entirely in ``core_clk`` and reads the lane FIFOs on their core side, so it adds no crossing of its own.

Resets of one side
~~~~~~~~~~~~~~~~~~

A reset of one side of a crossing alone never makes a pulse, a transfer, an abort or a pointer step that was not sent reach a port, a result or a register of the other side. The crossings keep this rule as follows:

- The toggles of ``sync_pulse`` and ``sync_handshake`` have no reset, and each handshake carries each side's reset to the other side and shuts both ports until both sides are out of reset (``doc/cells.rst``).
- In the receiver lane FIFOs and the output word FIFO, each side's reset reaches the other side through ``rst_sync``, which asserts at once. The pointers and pointer synchronizers of both sides therefore clear together, and neither side moves a pointer until both have left reset. ``dcfifo`` follows the same rule.
- No reset acts on the queue pointers, link states or abort toggles of the update lanes. Each side clears its own half while it sees the link down. The reader takes over the writer's pointer, the core clears its abort toggles and the lane clears the copies it compares them with. A side comes up only after the other side has acknowledged the down state and at least 4 more of its own clocks have passed, so both halves agree before either side uses them (``doc/lane.rst``).
- A level (``sync_bit``) carries no event and reads its reset value while its own domain is in reset.

Two effects of a one-sided reset stay inside the unit that sees them:

- A core reset clears the abort toggles in the clock in which the core's link state falls. If a toggle bit resolves one lane clock before the link state bit, the lane takes the clear as an abort in its last clock before it sees the link down. The context is flushed in the next clock, and an ABORTED written that late is discarded, because the core's result reader follows the write pointer until the link is up again.
- The group monitor compares the group clock watch with a copy that ``regs_rst`` clears. After that reset it can see one change of a stopped clock, which moves it from P_LOST to P_STABLE for at most 20 core clocks while the receivers stay in reset.

Routed delay bounds
~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 times a path between two clocks only as a maximum delay without a requirement, and it has no false-path or multicycle exceptions. The largest routed delay it reports for each pair of domains is the bound below. For the handshakes the bound must stay under one destination period (7.1 ns for ``tx_clk`` and the group clocks, 10.4 ns for ``core_clk``, 8.0 ns for the Ethernet clocks). For the FIFOs the data are read a full pointer crossing after they were written, so the bound only needs to stay under two destination periods.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Crossings
     - Routed maximum, seed 2 / seed 4 (ns)
     - Limit (ns)
   * - ``rx0_clk``, ``rx1_clk``
     - ``core_clk``
     - lane FIFOs, status handshakes
     - 6.25 / 6.29, 6.50 / 5.73
     - 10.4
   * - ``core_clk``
     - ``rx0_clk``, ``rx1_clk``
     - lane FIFO resets
     - 4.02 / 6.47, 5.42 / 5.25
     - reset, released on the group clock
   * - ``core_clk``
     - ``tx_clk``
     - output word FIFO, reset
     - 3.64 / 3.12
     - 7.1
   * - ``tx_clk``
     - ``core_clk``
     - ``inflight`` Gray count, reset
     - 2.60 / 2.85
     - 10.4
   * - ``eth_tx_clk``
     - ``core_clk``
     - register access handshake, pulses
     - **12.67 / 14.51**
     - 10.4, exceeded
   * - ``eth_rx_clk``
     - ``eth_tx_clk``
     - received frame handshake
     - 7.86 / **8.64**
     - 8.0, exceeded on seed 4
   * - ``eth_rx_clk``
     - ``core_clk``
     - Ethernet pulses, reset level
     - 3.55 / 3.59
     - 10.4
   * - ``core_clk``
     - ``eth_rx_clk``
     - MAC address, reset request
     - 5.12 / 4.72
     - 8.0
   * - ``lane_clk``
     - ``core_clk``
     - reset level only (the lanes were not placed)
     - 1.81 / 2.09
     - 10.4
   * - ``ref_clk``
     - every domain
     - reset holds, ``divider_reset``, ``eclk_stop``
     - at most 7.05
     - released while the clock is stopped or through ``tmr_reset_sync``

The figures come from the partial place and route recorded in ``runs/pnr-main-path.md``, in which the update lanes and ``seeding_top`` were empty cells. The crossings between ``core_clk`` and ``lane_clk`` (request queues, result queues, abort toggles, link states) were therefore not placed and have no bound yet. The worst ``eth_tx_clk`` to ``core_clk`` path runs from the held access word of ``host.u_access`` through eleven LUT levels of the register file's next state, so that handshake's data are used combinationally in the destination domain and exceed one core period. The ``eth_rx_clk`` to ``eth_tx_clk`` path ends in the protocol engine behind ``host.u_engine.u_frame``.

Weak points
-----------

- The ``eclk_start`` sequencers are single copies, and each drives all three copies of its domain's reset. An upset in a sequencer re-runs its start sequence, which resets that input group or the tx domain once.
- The reference jitter at the lower-right and upper-left PLLs, which are fed through general routing, is not known.
- The skew between the bank 2 and bank 3 edge-clock trees is not timed.
- The PLL model locks after 32 PFD cycles. The silicon's lock time is far longer and is not modelled.
- The output link's words cross through the asynchronous read of a distributed RAM, which nextpnr does not time, and the routed bound of that crossing in the table above was measured on the earlier block-RAM FIFO.
- nextpnr cannot be told the one-period limit of a handshake data path, so the bounds above are read from the routed report after the fact and nothing keeps a later placement within them.
- The crossings between ``core_clk`` and ``lane_clk`` have no routed bound. After a lane reset the core's clear of an abort toggle must reach the lane within 5 lane clocks of the link acknowledge sent with it, or the lane takes it as an abort once it is up again (runs/crossing-resets.md).
- The register file reads the reset levels and PLL locks through two flops each, so ``RESET_STATUS`` and ``PLL_STATUS`` may lag the domains by two core clocks and are not coherent with each other.

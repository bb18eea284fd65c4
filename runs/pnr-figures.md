# Place-and-route figures

Written by scripts/pnr_report.py from nextpnr-ecp5 runs of seed1, seed2, seed3, seed4 (the first is the committed seed).

## Resources

| Resource | Available | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| LUT4 and carry slots | 83640 | 10422 | 10422 | 10422 | 10422 |
| Registers | 83640 | 2612 | 2612 | 2612 | 2612 |
| Distributed RAM write ports | 10455 | 0 | 0 | 0 | 0 |
| Block RAMs | 208 | 0 | 0 | 0 | 0 |
| Multipliers | 156 | 0 | 0 | 0 | 0 |
| PLLs | 4 | 3 | 3 | 3 | 3 |
| Edge-clock gates | 10 | 4 | 4 | 4 | 4 |
| Clock dividers | 4 | 3 | 3 | 3 | 3 |
| Global buffers | 56 | 7 | 7 | 7 | 7 |
| I/O logic | 224 | 26 | 26 | 26 | 26 |
| Pins | 365 | 44 | 44 | 44 | 44 |

## Clocks

| Clock | Target MHz | seed1 Fmax MHz | seed2 Fmax MHz | seed3 Fmax MHz | seed4 Fmax MHz |
|---|---|---|---|---|---|
| core_clk | 96.0 | no register path | no register path | no register path | no register path |
| eth_tx_clk | 125.0 | 643.1 PASS | 641.0 PASS | 641.0 PASS | 575.4 PASS |
| eth_tx_clk90 | 125.0 | no register path | no register path | no register path | no register path |
| lane_clk | 75.0 | no register path | no register path | no register path | no register path |
| ref_clk_p | 40.0 | 191.8 PASS | 168.2 PASS | 184.8 PASS | 190.8 PASS |
| rgmii_rxc | 125.0 | no register path | no register path | no register path | no register path |
| rx0_clk | 140.0 | 122.3 FAIL | 121.1 FAIL | 115.4 FAIL | 120.2 FAIL |
| rx0_clk_p | 280.0 | no register path | no register path | no register path | no register path |
| rx1_clk | 140.0 | 116.6 FAIL | 122.9 FAIL | 123.2 FAIL | 118.8 FAIL |
| rx1_clk_p | 280.0 | no register path | no register path | no register path | no register path |
| tx_clk | 140.0 | no register path | no register path | no register path | no register path |
| tx_pll_clk | 280.0 | no register path | no register path | no register path | no register path |

A clock with no register path drives only I/O cells, PLL feedback or nothing yet, so nextpnr has nothing to time on it.

## Hold

| Run | Hold violations |
|---|---|
| seed1 | 0 |
| seed2 | 0 |
| seed3 | 0 |
| seed4 | 0 |

## Clock crossings, routed maximum delay

| Launch | Capture | seed1 ns | seed2 ns | seed3 ns | seed4 ns |
|---|---|---|---|---|---|
| eth_tx_clk | <async> | 2.91 | 2.80 | 2.84 | 2.80 |
| ref_clk_p | <async> | 4.54 | 4.65 | 4.62 | 4.89 |
| ref_clk_p | eth_tx_clk | 1.36 | 1.36 | 1.36 | 1.36 |
| ref_clk_p | rx0_clk | 2.89 | 2.77 | 3.15 | 2.90 |
| ref_clk_p | rx1_clk | 4.08 | 3.94 | 3.81 | 4.11 |
| ref_clk_p | tx_clk | 4.94 | 4.68 | 4.69 | 5.44 |

## Worst paths, seed1

| From | To | Delay ns | Start | End |
|---|---|---|---|---|
| posedge rx1_clk | posedge rx1_clk | 8.58 | gen_rx[1].gen_lane[4].receiver.u_align.chunk_TRELLIS_FF_Q_5 | gen_rx[1].gen_lane[4].receiver.u_align.c..._1_Q_TRELLIS_FF_Q |
| posedge rx0_clk | posedge rx0_clk | 8.18 | gen_rx[0].gen_lane[1].receiver.u_align.chunk_TRELLIS_FF_Q | gen_rx[0].gen_lane[1].receiver.u_decode....DI_Q_TRELLIS_FF_Q |
| posedge ref_clk_p | posedge ref_clk_p | 5.21 | resets.gen_copy[1].state.power_count_TRELLIS_FF_Q_3 | tx_io.start.divider_reset_TRELLIS_FF_Q |
| posedge ref_clk_p | posedge tx_clk | 4.94 | tx_io.start.divider_reset_TRELLIS_FF_Q | tx1_data_p[3]$tr_io$IOL |
| posedge ref_clk_p | <async> | 4.54 | tx_io.start.eclk_stop_TRELLIS_FF_Q | tx_io.gen_eclk[0].eclk_sync |
| posedge ref_clk_p | posedge rx1_clk | 4.08 | rx1_io.start.divider_reset_TRELLIS_FF_Q | rx1_data_p[7]$tr_io$IOL |
| posedge eth_tx_clk | <async> | 2.91 | phy_reset_n_TRELLIS_FF_Q | phy_reset_n$tr_io |
| posedge ref_clk_p | posedge rx0_clk | 2.89 | rx0_io.start.divider_reset_TRELLIS_FF_Q | rx0_data_p[7]$tr_io$IOL |
| posedge eth_tx_clk | posedge eth_tx_clk | 1.55 | eth_tx_reset.u_copy2.chain_TRELLIS_FF_DI | phy_reset_n_TRELLIS_FF_Q |
| posedge ref_clk_p | posedge eth_tx_clk | 1.36 | eth_rx_reset.u_copy2.rst_in_TRELLIS_FF_Q | eth_tx_reset.u_copy2.chain_TRELLIS_FF_Q |

## Verdict

- seed1: fails: rx0_clk at 122.3 MHz against 140.0 MHz; rx1_clk at 116.6 MHz against 140.0 MHz; nextpnr exited with status 1
- seed2: fails: rx0_clk at 121.1 MHz against 140.0 MHz; rx1_clk at 122.9 MHz against 140.0 MHz; nextpnr exited with status 1
- seed3: fails: rx0_clk at 115.4 MHz against 140.0 MHz; rx1_clk at 123.2 MHz against 140.0 MHz; nextpnr exited with status 1
- seed4: fails: rx0_clk at 120.2 MHz against 140.0 MHz; rx1_clk at 118.8 MHz against 140.0 MHz; nextpnr exited with status 1


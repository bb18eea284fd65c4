# Block RAM contents after configuration

No document said which units rely on the zeros that the bitstream loads into the block RAMs. We went through every SECDED RAM instance of `rtl/` and asked whether a port reader or the scrubber can read a word that has not been written since configuration. doc/cells.rst (SECDED RAM) now names the units, and doc/seeding.rst no longer says that no unit of the seeding block depends on the zeros, because its scrubbers do.

Every scrubber runs from the end of its reset (`scrub_en` is tied high in `archerfish_top`, and the host, table and spy RAMs tie it high themselves) and sweeps every word, except in the receiver lane FIFO, which scrubs only entries written and not yet read, and in the frame buffer, which is scrubbed only while a request is held. The histogram and z0 sweeps write one word a clock from the second clock after a reset, while their scrubbers take at least two clocks a word, so only word 0 is read before it is cleared. The scrubber's read of word 1 meets the clear of word 1 and is dropped as stale. The resolution table's loader writes bin 0 in the clock after the scrubber has read it.

To check the reading of the seeding block and the table, two benches that were not kept (Verilator 5.046, `--binary --timing`, on commit 50832ad) flipped bits 0 and 1 of every stored word before reset, released the reset with no traffic and counted the double errors logged over 4,000 and 3,000 clocks:

| RAM | Double errors logged | Addresses |
| --- | --- | --- |
| histogram, both groups | 1 each | 0 |
| z0 tables, all four | 1 each | 0 |
| chain links, vertex table | 1,999 each | every word, sweep after sweep |
| dispatch banks, smoother copies | 1,999 each | every word, sweep after sweep |
| resolution table, V and G | 1 each | 0 |

Not checked by a run: the reporting rule's list and acceptance RAMs, the packet RAM, the lane request queues, the frame buffer and the spy buffers, which were judged from the RTL alone, and the table with port A readers active during the load. The spy buffers are being reworked, so their part of the sentence is written as what a read returns and must be checked against the new RTL.

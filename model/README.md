# Reference model

The model generates events, seeds and assigns tracks exactly as the hardware does, and fits every vertex twice: in double precision and through the bit-exact fixed-point lane arithmetic of `fixed.hpp`. It also encodes the input lane frames with CRC-8 and 8b/10b, and formats the output packets with CRC-32. The rules it implements are written out in doc/model.rst.

Everything builds into build/model/ from the top of the repository:

| Command | Result |
|---|---|
| `make model-lib` | build/model/libvtxmodel.a from every model/src/*.cpp |
| `make model-tools` | one binary per model/tools/*.cpp, in build/model/ |
| `make build/model/tests/test_link` | one unit test (any model/tests/*.cpp) |
| `make model-range` | range study, 2,000 full-load events, to build/model/range.csv and build/model/range.md |
| `make model-fit` | fit study, 10,000 events of each load, tables to build/model/fit.md |
| `make model-cases` | rewrites tests/cases/model/ (four full-load events) |

The unit tests and short study runs are listed in tests/ci.d/model.txt. Every unit test also runs with `--plant`, where each case corrupts its own input and must then fail. That run passes only if every case caught its fault.

## Tools

| Tool | Options (defaults) |
|---|---|
| `range_study` | `--events 2000 --seed 1 --cut 9.21 --csv build/model/range.csv --markdown build/model/range.md` |
| `fit_study` | `--events 10000 --double-events N --seed 1 --cut 9.21 --markdown build/model/fit.md`, `--require` to exit 1 on a missed target, `--plant` to fit with a beam spot of 5 µm against the generator's 15 µm |
| `write_cases` | `--events 4 --seed 1 --load full` (or `poisson`, `paired`) `--cut 9.21 --out build/model/cases` |

An unknown option is an error.

## Units

Lengths are in µm throughout the double-precision code, so C is in µm² and det R in µm⁴. Angles are in radians and q/pT in GeV⁻¹. Track words, lane payloads and records hold the integer formats of the specification.

## Testbench files

`write_cases` writes a settings file and one folder per event (event_0, event_1, ...). Every value is hexadecimal unless noted, most significant digit first, and fields are separated by one space.

| File | One line per | Fields |
|---|---|---|
| settings.txt | setting | name and value: seed, load, events, threshold, near_window, second_window (decimal), cut (lane format), beam_spot (x, y, z, sigma_x, sigma_y, sigma_z, slope_x, slope_y registers) |
| tracks.txt | track | track index (2 digits), track word (32 digits) |
| lane_LL.txt | symbol, 179 per lane | control flag (0 or 1), byte (2 digits), 10-bit code (3 digits) |
| lane_requests.txt | request | `OPEN` vertex, tracks offered, state. `UPDATE` vertex, track index, payload. `CLOSE` vertex |
| lane_results.txt | result | `UPDATE_DONE` vertex, track index, accepted (0 or 1), χ² increment. `CLOSED` vertex, final state |
| lane_states.txt | update | vertex, track index, state after the update |
| output.txt | output word | control mask (2 digits), data (16 digits) |
| summary.txt | figure | counts and seeds, in decimal, for reading only |

Notes on the fields:

- LL in lane_LL.txt is the lane number 8·group + lane in two hexadecimal digits (00 to 0f).
- The 10-bit code has bit a in bit 0 and j in bit 9, and bit 0 is sent first. Running disparity starts negative at event 0 of the run and carries on from event to event within each lane, so an event's codes depend on the events before it.
- States and payloads are the `lane_state_t` and `lane_upd_t` vectors of lane_fmt_pkg, 198 and 192 bits written as 50 and 48 digits.
- Vertex numbers are the seed order, which is the vertex index of the packets.
- In output.txt, bit 7 of the control mask marks byte 7 (lane 0) as a control symbol and bit 0 marks byte 0 (lane 7). Vertex packets are written in vertex index order, so deferred packets appear only where a track's nearest-seed vertex has a higher index than the vertex that reports it. The hardware may complete vertices in another order, and then its packets differ from this file in order and deferral while carrying the same entries.
- Idle words between packets are not written.

The files in tests/cases/model/ are compared with a fresh `write_cases` run in CI, so a change to the model or to `fixed.hpp` that moves any bit shows there. After such a change, rerun `make model-cases` and review the difference.

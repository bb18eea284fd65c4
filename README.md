# archerfish-vtx

archerfish-vtx is a vertex-fitting image for a collider experiment's hardware track trigger, closed on an LFE5U-85F (grade 7, CABGA554) with the open ECP5 flow. Tracks arrive on 16 LVDS lanes every 3.2 µs. The image seeds up to eight vertices from a z0 histogram, runs Kalman updates of each vertex on four lanes at 75 MHz, smooths the used tracks' momenta and sends the results out on 8 LVDS lanes within 10 µs. Control is triplicated, every block RAM carries SECDED ECC, and an RGMII port carries register access.

The design is described in [doc/specification.rst](doc/specification.rst). The review of the plan, with the test or run that covers each finding, is in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The tools are Yosys (with read_slang), nextpnr-ecp5, ecppack, Verilator 5 and Icarus Verilog, with g++ and Python 3.

Test command (CI runs it from a clean clone):

```
make ci
```

It ends with a line `N passed, N failed`.

## Status

The design is being built. Nothing is met yet.

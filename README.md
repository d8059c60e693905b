# atwater-int

Production image of an eight-port gigabit telemetry switch in a Lattice ECP5
LFE5U-85F, speed grade 8, CABGA381. Frames arrive over RGMII, are stored once
in a 96 KB shared buffer with byte parity, are forwarded by a learning table
and leave from four class queues per port. Every egress port pushes a 16-byte
hop record onto a shim stack, or strips the stack at a sink port. The host
reaches the register bus over a 32-bit FX3 slave-FIFO USB 3 bridge, which is
also the path for the ordered report stream.

The specification is `doc/spec.rst` (with its chapters in `doc/spec/`). The
pin and bank plan is `doc/pins.rst`, the clock and reset plan
`doc/clocks.rst`, the ports and registers as seen from outside
`doc/interface.rst`, the review table `doc/design_review.rst` and the test
plan `doc/verification.rst`. Run records are in `runs/`.

## Test command

```
bash .ci/run
```

It runs `make` on these targets in turn and ends with a line
`ci: N passed, M failed`:

| Target | Contents |
|---|---|
| lint | Verilator `-Wall` on the whole top |
| pincheck | LPF against the Trellis package database and the pin plan, and the bad-LPF cases |
| model-test | Reference model unit tests |
| flow-test | Flow checkers seen to fail on bad reports |
| unit | Unit testbenches of every block |
| sim | Short self-checking top-level testbench (Verilator) |
| synth | Whole-design `synth_ecp5` |
| pack | `nextpnr-ecp5 --pack-only` with the LPF |
| mutate | Planted faults from `tests/mutations.tsv`, each must be caught |

Full-size runs are outside CI: `make release` (full-rate simulations,
coverage, the Icarus four-state and netlist runs, the model measurements,
place and route on four seeds, bitstream), `make pnr`, `make model` (the
Murphi protocol models) and `make model-stats`.

`build/` is a scratch folder. Stages are rerun when the content of their
inputs changes (`scripts/run_stage.py`), never on file dates.

## Status

Figures below name the run and commit they come from.

STATUS-PLACEHOLDER

## Known issues

KNOWN-ISSUES-PLACEHOLDER

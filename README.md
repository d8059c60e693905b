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

A run of `.ci/run` in a fresh clone of commit fc84456 with an empty HOME
passed every step (`ci: 9 passed, 0 failed`) in 48 minutes while place and
route runs shared the machine. A fresh clone of commit a635603 passed lint,
pincheck, model-test, flow-test and sim (`sim: 32 passed, 0 failed`); its
unit, synth, pack and mutate steps were not rerun there.

Full-size runs are outside CI: `make release` (full-rate simulations,
coverage, the Icarus four-state and netlist runs, the model measurements,
place and route on four seeds, bitstream), `make pnr`, `make model` (the
Murphi protocol models) and `make model-stats`.

`build/` is a scratch folder. Stages are rerun when the content of their
inputs changes (`scripts/run_stage.py`), never on file dates.

## Status

Figures name the run and commit they come from. The telemetry units are not
built yet (known issue 2), so resource figures cover the rest of the design.
After the last place and route (8cb10c5) the RTL changed only by a clean-up
that merges the two copies inside atw_ram_sdp and drops a redundant top-level
register copy of the egress configuration; lint, the rx and lookup unit
benches and seven short-suite cases were rerun on it, the whole-device runs
were not.

| Item | Target | Result | Run, commit |
|---|---|---|---|
| Whole-design synthesis and placement | fits the LFE5U-85F | 45,968 TRELLIS_COMB (54 %), 32,522 FF, 127 of 208 EBR | `runs/pnr-full-6.rst`, 8cb10c5 |
| Global nets | at most 16 | 15 (12 clocks, 3 resets) | `runs/pnr-full-6.rst`, 8cb10c5 |
| Bitstream | packs | packs, seed 1 | `runs/pnr-full-6.rst`, 8cb10c5 |
| Every clock, hold too, committed seed and one more | met | **not met**, see the table below | `runs/pnr-full-*.rst` |
| Line rate, 8 ports, 64, 65 and 1,518 bytes | no loss | met, 11.901 Mpps aggregate at 64 bytes | `runs/sim-full-rate.rst` section 4, 3c6ad6f |
| Sink ports chained at 64 bytes | no loss | met, 11.901 Mpps aggregate | `runs/sim-full-rate.rst` section 4, 3c6ad6f |
| Idle 64-byte latency | under 2 us | met, 1,482 to 1,602 ns | `runs/sim-full-rate.rst` section 4, 3c6ad6f |
| Hop latency against the pin-to-pin time | within 10 ns | met, -8.0 to +10.0 ns | `runs/sim-short.rst` run 10, 3c6ad6f |
| Short top-level suite | all pass | 32 passed, 0 failed | `runs/sim-short.rst` run 10, 3c6ad6f |
| Line coverage of the RTL | 90 % | 94.4 % | `runs/sim-coverage.rst` |
| Four-state run (Icarus) | no unknown control output | met | `runs/sim-icarus.rst` |
| Netlist smoke test | passes | **no result**, known issue 12 | `runs/sim-icarus.rst` |
| Bloom false suppression at 8K flows | under 1 % | 0.13 % (bit-exact model) | `runs/model-stats.rst` |
| Flow table residency of 8K flows | every flow placed | 100 % (model) | `runs/model-stats.rst` |
| Protocol models (Rumur) | pass | both pass, 130,794 and 283,332 states | `runs/murphi.rst` |
| Pin and bank plan | every port on its planned pin and standard | met, 154 pins | `make pincheck` |
| Planted faults | each caught | 4 of 4 caught (3 design, 1 LPF) | `make mutate` |

The routed results of the whole device are given below (Fmax in MHz, the
best and worst routed seed of each run). No hold or min-time violation was
listed in any routed seed.

| Run | Commit | Seeds routed | core_clk (100) | tx_clk (125) | worst rx_clk (125) | pkt_clk (62.5) | bridge_clk (100) |
|---|---|---|---|---|---|---|---|
| 1 | 157aa1c | 3 of 3 | 70.0 to 79.1 | 72.2 to 84.7 | 93.2 to 118.5 | 73.5 to 86.4 | 126.3 to 133.8 |
| 2 | 696170f | 3 of 3 | 64.8 to 73.7 | 77.5 to 110.4 | 103.9 to 121.5 | 80.8 to 94.8 | 125.3 to 130.3 |
| 3 | 0041e05 | 1 of 4 | 60.6 | 124.8 | 127.4 | 75.9 | 135.0 |
| 4 | 229d6a7 | 0 of 4 | not routed | not routed | not routed | not routed | not routed |
| 5 | 229d6a7, analytic placer | 2 of 2 | 89.0 to 93.0 | 122.6 to 123.8 | 158.5 to 169.3 | 81.9 to 83.6 | 106.1 to 107.0 |
| 6 | 8cb10c5, analytic placer | 4 of 4 | 83.4 to 93.7 | 120.6 to 131.0 | 154.8 to 165.9 | 83.3 to 89.0 | 107.5 to 127.6 |

Timing closure is open. The causes found in each run and the fixes that
followed are in the run records, and known issue 1 gives the state.

## Known issues

Each entry gives the reason. Numbers refer to this list only.

1. **Timing is not met.** core_clk fails on every routed seed (table
   above), by 0.67 to 1.99 ns in run 6, whose best seed reaches 93.7 MHz.
   On the committed seed 1 of run 6 every other clock meets its target,
   tx_clk at 131.0 MHz, and tx_clk also passes on seed 2 but not on seeds 3
   and 4. Every RX clock, pkt_clk and bridge_clk met their targets in runs 5
   and 6. Each unit meets or nearly meets its
   out-of-context target, a third above its clock, but in the whole device
   single nets take 6 to 15 ns of routing. With the static placer most
   seeds of runs 3 and 4 did not finish routing, and the analytic placer at
   density 0.7 cleared that. Four attempts, each aimed at the paths the
   previous run showed, removed those paths: synchronizers kept apart,
   three resets on global nets and tx_clk resets released per port;
   registered configuration and time copies, a register slice on every
   egress stream and registered RX enables; no bypass logic around the RX
   stamp table; the placer. The worst core_clk paths of run 6 are a TX FIFO's
   fill count feeding its rewrite unit's shim decision, and the RX arbiter's
   eight-way choice among RX FIFO outputs near their pins, each with about
   10 ns of routing. The next steps are a registered fill count, a header
   prefetch in each RX port, a registered release pick in the buffer, a
   32-bit egress stream across the device and a floorplan.
2. **Telemetry units are not built.** The flow digest table, the Bloom
   filter, postcards and the sampler, the report builder, the ordered
   buffer and the report stream exist only as the telemetry chapter of the
   specification and the bit-exact model. The bridge's report socket stays
   idle. DR-04 to DR-07, DR-13, DR-15 and DR-17 stay open for this reason,
   and so does the later addition of egress link utilization to the hop
   record and digest input.
3. **EBR may not fit once telemetry is added.** The built units use 127 EBR.
   The telemetry chapter needs 48 more for the flow table and Bloom banks and
   16 for the ordered buffer, about 191 of 208 before report staging.
4. **I/O timing rests on assumed figures.** The RGMII and bridge budgets use
   the PHY's internal delay, the FX3 setup and hold figures and a clock-tree
   delay that are assumed and marked in the specification. nextpnr does not
   time the DDR inputs. DR-10 stays open until the routed clock delays are
   read into the bridge budget.
5. **Clock-crossing delays are not bounded from a routed design.** The unit
   chapters list every crossing with its bound and the out-of-context runs
   read the delays, but no release report reads them from the whole device.
6. **Global reset insertion delay is assumed.** nextpnr gives the DCCA
   global nets that carry por_core, rst_core and rst_pkt zero delay, so up to
   3.0 ns (assumed) must be found in the slack of those paths.
7. **Sustained ten-cycle word gaps are not ruled out.** A buffer reader that
   keeps requesting is granted within ten cycles, and the TX start lead
   allows for one such gap in the header path. Back-to-back minimum frames
   at line rate are shown with eight-cycle gaps (eight readers in steady
   rotation). With every word of a stream ten cycles apart the egress unit
   test shows late starts, and it is not shown whether the arbiter can
   produce that pattern.
8. **CI takes about 48 minutes** on a loaded machine, against an aim of
   twenty: the unit benches took 12 minutes, the short suite 10, synthesis
   6 and the planted faults 19.
9. **Smaller weaknesses found in the units**, each described in its chapter:
   an RXC stop in the single cycle between a commit and its good-frame event
   counts the frame twice; frames in the 1,024-cycle window after an RXC
   returns are neither received nor counted; frames lost in a core_clk reset
   are not counted by the egress path, and copies discarded from the queues
   by a reset are not counted by the buffer; the record's parity flag covers
   only the first words of a frame (a later error still ends the frame with
   an inverted FCS); the lookup request FIFO is sized for frames of at least
   four words; TX_CUT counts one more frame per port than the pins show cut.
10. **Gaps in the specification noted by the testbench**: no counter for
    RX_ER frames (they count as FCS errors), the 1,024-cycle delay before an
    RX clock shows present in STATUS, and the PPS input delay.
11. **Hop latency has no margin**: the error spans -8.0 to +10.0 ns against
    the 10 ns limit.
12. **The netlist smoke test has no result.** The smoke case on the
    synth_ecp5 netlist in Icarus needs about 4 minutes of synthesis,
    17 minutes of compilation and an estimated 25 minutes of simulation, and
    no run finished in this session (`runs/sim-icarus.rst`). Earlier attempts
    stopped at elaboration (no DP16KD model, then missing parameters and the
    DCCA cells), which the testbench now provides. It is not in CI, so it
    counts as not passed.

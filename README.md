# atwater-int

Production image of an eight-port gigabit telemetry switch in a Lattice ECP5
LFE5U-85F, speed grade 8, CABGA381. Frames arrive over RGMII, are stored once
in a 96 KB shared buffer with byte parity, are forwarded by a learning table
and leave from four class queues per port. Every egress port pushes a 16-byte
hop record onto a shim stack, or strips the stack at a sink port. Every egress
copy feeds a flow digest table with two-bank Bloom suppression, sampled
copies produce postcards, and every report leaves numbered through a 32 KB
ordered buffer. The host reaches the register bus and the report stream over
a 32-bit FX3 slave-FIFO USB 3 bridge.

The specification is `doc/spec.rst` (with its chapters in `doc/spec/`). The
pin and bank plan is `doc/pins.rst`, the clock and reset plan
`doc/clocks.rst`, the ports and registers as seen from outside
`doc/interface.rst`, the review table `doc/design_review.rst` and the test
plan `doc/verification.rst`. Run records are in `runs/`.

## Test command

```
bash .ci/run
```

It runs these `make` targets in five lanes side by side and ends with a line
`ci: N passed, M failed` (`runs/ci.rst`):

| Target | Contents |
|---|---|
| lint | Verilator `-Wall` on the whole top |
| pincheck | LPF against the Trellis package database and the pin plan, and the bad-LPF cases |
| model-test | Reference model unit tests |
| flow-test | Flow checkers seen to fail on bad reports, and the document markup |
| unit | Unit testbenches of every block, the telemetry units included |
| sim | Short self-checking top-level testbench (Verilator), failures held to `tests/known_failures.txt` |
| synth | Whole-design `synth_ecp5`, flat and per unit |
| pack | `nextpnr-ecp5 --pack-only` with the LPF, on the same synthesis |
| mutate | Planted faults from `tests/mutations.tsv`, each on the check that catches it |

Full-size runs are outside CI. `make release` runs every part from a clean
checkout (the CI set, the netlist smoke test, the full-rate simulations,
coverage, the four-state run, the Murphi models, the model measurements, the
out-of-context table, place and route on four seeds and the bitstream) and
fails if any part fails. `build/` is a scratch folder, and stages are rerun
when the content of their inputs changes (`scripts/run_stage.py`).

## Status

Figures name the run and commit they come from. Commit e4f01b1 holds the RTL
of the last synthesis, the last whole-device run and the last full
simulation runs. The commits after it change the testbench checker and
model, the telemetry unit benches, the documents and the run records, and no
RTL.

| Item | Target | Result | Run, commit |
|---|---|---|---|
| Every clock, hold too, committed seed and one more | met | **not met**: no seed of the telemetry image routed (known issue 1) | `runs/pnr-full-8.rst`, e4f01b1 |
| LUT use | about 52,000 (plan) | **67,123 LUT4 equivalents after synthesis, 79,197 TRELLIS_COMB (94 %) after packing** (known issue 2) | `make synth`, e4f01b1 |
| EBR | at most 208 | 199 | `make synth`, e4f01b1 |
| Global nets | at most 16 | 15 (12 clocks, 3 resets) | `runs/pnr-full-6.rst`, 8cb10c5 |
| Bitstream | packs | **not packed** for the telemetry image, which did not route; run 6's packed | `runs/pnr-full-6.rst`, 8cb10c5 |
| Line rate, 8 ports, 64, 65 and 1,518 bytes | no loss | met, 11.901 Mpps aggregate at 64 bytes | `runs/sim-full-rate.rst` section 8, e4f01b1 |
| Sink ports chained at 64 bytes | no loss | met | `runs/sim-full-rate.rst` section 8, e4f01b1 |
| Transit ports at line rate with records, and at full ingress rate | no loss; only CONG_DROP, equal to the excess | met, 0.99944 to 1.0 of the egress line rate with records; at full ingress rate every refused copy is in CONG_DROP | `runs/sim-full-rate.rst` section 8, e4f01b1 |
| RX clocks at +100 and -100 ppm | no loss | met, 11.905 and 11.903 Mpps | `runs/sim-full-rate.rst` section 8, e4f01b1 |
| Telemetry at line rate, 8K flows, at least 256 MB/s offered | no frame loss, DIGEST_DROP 0, export at least 256 MB/s over 1 ms | met, 11.904 Mpps with no loss, DIGEST_DROP 0, 301.8 MB/s exported | `runs/sim-full-rate.rst` section 8, e4f01b1 |
| 125 us host stall at that rate | REPORT_DROP 0 | met, FLAGA high 126.4 us, REPORT_DROP 0 | `runs/sim-full-rate.rst` section 8, e4f01b1 |
| 200 us host stall | drops counted, gap visible, numbering resumes | met, REPORT_DROP 302 equal to one visible gap of 302, numbering resumed | `runs/sim-full-rate.rst` section 8, e4f01b1 |
| Report stream against the bit-exact model | field by field | every received report equal to the model's | `runs/sim-short.rst` section 9, c47c19c; `runs/sim-full-rate.rst` section 8, e4f01b1 |
| False suppression at 8K flows | under 1 % | 0.128 % in the model at the worst bank load; 0.111 % in the RTL at full rate (12 of 10,816 changes, the model's count for the same traffic) | `runs/model-stats.rst`; `runs/sim-full-rate.rst`, e4f01b1 |
| Idle 64-byte latency | under 2 us | met, 1,546 to 1,682 ns pin to pin | `runs/sim-full-rate.rst` section 8, e4f01b1 |
| Hop latency against the pin-to-pin time | within one core clock (10 ns) | met, -5.0 to +5.0 ns over 13,299 records of the short suite and over the records of transit_rate_64 and transit_congested_64 | `runs/sim-tx-phase.rst`, 761237d |
| Short top-level suite | all pass | 47 passed, 0 failed | `runs/sim-short.rst` section 10, 1b03797 |
| Unit benches, telemetry included | all pass | pass, with the telemetry benches 22 of 22 | `make unit` in CI of a9ab9ed (`runs/ci.rst`) |
| CI from a fresh clone, empty HOME | passes in about 20 minutes | 9 passed, 0 failed in 937 s (loaded machine) | `runs/ci.rst` section 4, a9ab9ed |
| Line coverage of the RTL | 90 % | 96.5 % (3,917 of 4,058 lines) | `runs/sim-coverage.rst` section 3, e4f01b1 |
| Four-state run (Icarus) | no unknown control output | met | `runs/sim-icarus.rst`, e4f01b1 |
| Netlist smoke test | passes | met, smoke case passes on the synth_ecp5 netlist in Verilator | `runs/sim-netlist.rst`, e4f01b1 |
| Protocol models (Rumur) | pass | both pass | `runs/murphi.rst`, rerun on e4f01b1 |
| Pin and bank plan | every port on its planned pin and standard | met, 154 pins | `make pincheck` |
| Planted faults | each caught | 7 of 8 caught, M006 shown equivalent and kept listed | `make mutate` in CI of a9ab9ed (`runs/ci.rst`) |

The routed results of the whole device are given below (Fmax in MHz, the
best and worst routed seed of each run). Runs 1 to 6 are the image without
telemetry. No hold or min-time violation was listed in any routed seed.

| Run | Commit | Seeds routed | core_clk (100) | tx_clk (125) | worst rx_clk (125) | pkt_clk (62.5) | bridge_clk (100) |
|---|---|---|---|---|---|---|---|
| 5 | 229d6a7, analytic placer | 2 of 2 | 89.0 to 93.0 | 122.6 to 123.8 | 158.5 to 169.3 | 81.9 to 83.6 | 106.1 to 107.0 |
| 6 | 8cb10c5, analytic placer | 4 of 4 | 83.4 to 93.7 | 120.6 to 131.0 | 154.8 to 165.9 | 83.3 to 89.0 | 107.5 to 127.6 |
| 7 | 669b4ed, telemetry, density 0.7 | 0 of 4 | not routed | not routed | not routed | not routed | not routed |
| 8 | e4f01b1, telemetry, density 0.9 | 0 of 4 | not routed, placement estimate 54.7 to 64.1 | not routed | not routed | not routed | not routed |

## Known issues

Each entry gives the reason. Numbers refer to this list only.

1. **Timing is not met.** No seed of the two whole-device runs of the
   image with telemetry routed (runs 7 and 8), so that image has no routed
   timing, hold or crossing figure. The best routed figures are those of
   run 6, without telemetry: core_clk 93.7 MHz against 100, tx_clk met on two
   seeds of four, every other clock met. Run 8's placement estimates give
   core_clk 54.7 to 64.1 MHz. Out of context (`runs/ooc.rst`, e4f01b1, static
   placer, seeds 1 and 2) the receive path, egress path, bridge, registers,
   digest unit and report builder meet their targets a third above their
   clocks; the lookup unit misses on one seed (132.8 MHz against 133), the
   buffer reaches 120.7 and 128.6 MHz on core_clk (it meets 133 MHz on all
   four seeds with the settings of its own chapter), and the stage unit did
   not finish placing (103 to 117 MHz with two slots per port and the
   analytic placer). The attempts so far, each aimed at the paths of the run
   before: synchronizers apart, reset nets and per-port tx_clk resets (runs
   1 and 2); registered configuration, time and stream copies (run 3); the
   analytic placer (runs 5 and 6); port regions (`runs/pnr-floorplan-1.rst`),
   which showed that every path from a port to the centre must be registered
   first; then the registered receive arbiter pick with a header prefetch in
   each port, the registered TX FIFO room flag, the registered release pick,
   admission, prefetch and reader paths in the buffer, and the registered
   event and request offers of the stage unit (run 8). What limits the image
   now is its size (issue 2): at 83 % of the LUTs (run 7) and at 94 % (run 8)
   the router diverged. The receive ports now have 32-entry tables, each read
   through its own address register, and their FIFO data leave the EBR
   through its output register. Out of context this takes the receive path
   from 11,451 to 9,437 TRELLIS_COMB and from 416 to 208 DPR16X4
   (`runs/ooc-rx-tables.rst`), and the whole image has not been run again
   since. The next steps are a smaller capture unit (the eight take about
   9,500 LUT4) and the EBR output register for the other users of
   atw_ram_sdp's OUTREG (the lookup table, report builder and digest RAMs,
   where it is still a fabric flip-flop).
2. **The image is far larger than planned.** Synthesis gives 67,123 LUT4
   equivalents (80.3 %) against the plan's 51,900, and 49,870 flip-flops.
   The per-unit figures of `make synth` against the requirements' estimate
   table are: receive path 9,051 (16,000 estimated), parser, flow key and
   learning table 4,395 (6,000), shared buffer 13,314 (5,000), egress 15,049
   (14,400), digest and Bloom 5,658 (4,000), sampler, report builder and
   ordered buffer 14,661 (3,000), bridge, registers, time and statistics
   6,309 (3,500). The stage unit's capture logic (about 1,180 LUT4 per port
   with four staging slots) and the parser's hashes, which synthesis removed
   while nothing used them, account for most of the growth over the plan.
   The estimates are estimates, and the design was neither padded nor cut to
   meet them.
3. **The grant phase correction rests on an assumed count path.** The
   egress path meets its out-of-context targets again (`flow/ooc.py`,
   f2bacdf, seeds 1 and 2: core_clk 159.8 and 158.5 MHz, tx_clk 172.7 and
   172.2 MHz against 133 and 167), and its synthesis fell from 12,163 LUT4
   and 1,536 CCU2C to 10,951 and 1,256 (Egress Path chapter, section 11). The
   correction (section 3.4 of that chapter) still assumes that the tx cycle
   count reaches its first core_clk flop within 2 ns, which no routed report
   isolates, and the whole image has not been placed since.
4. **Two staging slots were not enough, four are not bounded by design.**
   With four slots per port the three full-rate telemetry runs show
   DIGEST_DROP 0, but the wait for the report builder has no hard bound, so
   four slots give margin rather than a guarantee (telemetry chapter,
   section 13.3). A sampled copy that finds no slot loses its postcard,
   counted in DIGEST_DROP without a gap in the numbering.
5. **I/O timing rests on assumed figures.** The RGMII and bridge budgets use
   the PHY's internal delay, the FX3 setup and hold figures and a clock-tree
   delay that are assumed and marked in the specification. nextpnr does not
   time the DDR inputs. DR-10 stays open until the routed clock delays are
   read into the bridge budget.
6. **Clock-crossing delays from a routed design.** `scripts/check_crossings.py`
   reads the worst routed path of every clock pair and checks it against the
   bound of its destination clock. It passes on the routed log of run 6,
   seed 1 (no telemetry); the image with telemetry has no routed design to read, so
   the telemetry crossings are bounded only out of context (1.1 to 2.4 ns in
   the unit chapters), and DR-26 stays open.
7. **Global reset insertion delay is assumed.** nextpnr gives the DCCA
   global nets that carry por_core, rst_core and rst_pkt zero delay, so up to
   3.0 ns (assumed) must be found in the slack of those paths.
8. **Late starts remain possible for 65 to 96-byte frames.** The buffer
   chapter, section 6, derives that a reader waits at most ten cycles per
   grant and that nothing stops the gap repeating. The egress loop holds for
   64-byte frames (640 ns against 672 ns), but 65 to 96-byte frames can
   start late when every descriptor takes the full 17 cycles (74 cycles
   against 71). The egress bench shows it by hand only; no top-level case
   drives all eight readers at that pattern.
9. **Counting gaps that remain.** Frames waiting for a lookup result or in
    the admission pipeline at a core_clk reset are not counted. A frame whose
    start arrives in the first 80 ns after an RXC returns is neither
    received nor counted. PKTEND has the lowest priority on the bridge, so a
    host that queues many bad commands back to back can delay a commit past
    its interval (no test covers it).
10. **A register access after a reset is not taken in the first cycle.** The
    top-level reset cases issue an access in the first cycle after each
    reset ends; it reaches the register bus 122 to 340 ns later, because the
    command crosses the bridge FIFOs after their joint reset.
11. **Checker allowances rest on estimates.** The top-level checker lets a
    frame go either way 10,240 to 10,320 ns after an RXC returns and places
    lost digest events within 500 ns before and 1,000 ns after a bridge
    reset; both margins come from the case timing. tel_eviction accepts
    either outcome where the sweep phase decides. The stage bench case burst
    feeds words faster than a port can deliver them and accepts the ring
    drops that section 13.3 of the telemetry chapter allows.
    tel_bridge_new_flows (DR-18) places its frames so that their digest
    events fall 194 ns or more inside each bridge reset on the present RTL,
    and it reads the event times from the design. A pipeline change that
    moves an event near an edge makes the case fail until it is retimed.
12. **Planted faults M001 and M002 are caught only by the buffer lint's
    width warning**, because the stuck-zero operator writes a 1-bit zero into
    a 16-bit field; the buffer simulation cases pass with M001 in place.
13. **Egress link utilization** in the hop record and the digest input,
    which the requirements ask for after the first release, is not built.

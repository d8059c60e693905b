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
`doc/clocks.rst`, the floorplan of the committed seed `doc/floorplan.rst`,
the ports and registers as seen from outside `doc/interface.rst`, the review
table `doc/design_review.rst` and the test
plan `doc/verification.rst`. Run records are in `runs/`.

## Test command

```
bash .ci/run
```

It runs these `make` targets in five lanes side by side and ends with a line
`ci: N passed, M failed` (`runs/ci.rst`):

| Target | Contents |
|---|---|
| lint | Verilator `-Wall` on the whole top, and an Icarus elaboration of the RTL with the top-level testbench |
| pincheck | LPF against the Trellis package database and the pin plan, and the bad-LPF cases |
| model-test | Reference model unit tests |
| flow-test | Flow checkers seen to fail on bad reports and netlists (the reset check among them), the floorplan report on bad placements, the count flop placement, locked count routes and RX FIFO EBR placement on small designs, the netlist RAM model's read reset, case files with an unknown option, and the document markup, which fails on any docutils warning or error |
| unit | Unit testbenches of every block, the telemetry units included, the statistics block's equivalence proof and the read arbiter's grant proof (sby) |
| sim | Short self-checking top-level testbench (Verilator), failures held to `tests/known_failures.txt` |
| synth | Whole-design `synth_ecp5`, flat and per unit, the check that every core_clk and pkt_clk register has its domain reset unless listed in `flow/no_reset.txt`, and the check that every clock crossing of the netlist matches a row of `flow/crossings.tsv` and its structure, and the check that no register kept through an asynchronous reset takes inputs that the reset clears unless `flow/reset_keep.tsv` lists it |
| pack | `nextpnr-ecp5 --pack-only` with the LPF, on the same synthesis |
| mutate | Planted faults from `tests/mutations.tsv`, each on the check that catches it |

Full-size runs are outside CI. `make release` runs every part from a clean
checkout (the CI set but the planted faults, the netlist smoke test, the
full-rate simulations, coverage, the four-state run, the Murphi models, the
model measurements, the out-of-context table, place and route on four seeds
with the timing, crossing, count path and I/O budget checks, and the
bitstream) and fails if any part fails. `make pnr PNR_RESETS=global` keeps por_core, rst_core and rst_pkt on their global nets, as the trials did, and then fails the reset release check. `scripts/release.py` runs up to six
parts side by side, place and route as soon as synthesis has passed. `build/` is a scratch folder, and stages are rerun
when the content of their inputs changes (`scripts/run_stage.py`).

## Status

Figures name the run and commit they come from, and rows name the commit
whose RTL they were run on. **The image is not closed and release 1.0 is
not made.** Run 36 (`runs/pnr-full-36.rst`) is the layout of the final RTL:
the netlist of cd32d54 (RTL of c72fd21, 77,136 TRELLIS_COMB, 92 %, known
issue 2), placed and routed with por_core, rst_core and rst_pkt on their
global nets. Its committed seed 1 routed in 11,018 s of router1 and meets
every clock with no hold violation (core_clk 103.06, tx_clk 168.32, worst
rx_clk 141.28, pkt_clk 95.79, bridge_clk 131.61 MHz), the grant phase
count paths, the clock crossings and every I/O budget but the reset
recovery, and its configuration packs into a bitstream. Two parts of the
release rule are not met. Seeds 2, 3 and 7, the other seeds that finished
routing, miss core_clk by 0.007, 0.131 and 1.419 ns on paths in three
different units, and the other six were stopped behind them (known
issue 1). The release of the three resets onto their global nets has no
delay figure, so the I/O check fails every seed on their recovery (known
issue 7). The
fabric release that `make pnr` runs by default has not finished routing
within 3.75 h in any release run (b476090, `runs/release-3.rst`). Run 36
is repeated by `make pnr PNR_RESETS=global SEEDS="4 1 2 3 5 6 7 8 9 10"
PNR_TIMEOUT=17000` and its bitstream by `make bitstream SEEDS=1`.

| Item | Target | Result | Run, commit |
|---|---|---|---|
| Every clock, hold too, committed seed and one more | met | **not met**: on run 36 (RTL of c72fd21, resets on their global nets) the committed seed 1 meets every clock (core_clk 103.06, tx_clk 168.32, worst rx_clk 141.28, pkt_clk 95.79, bridge_clk 131.61 MHz) with no hold violation, and the other routed seeds miss core_clk: seed 2 at 99.93 MHz (-0.007 ns, lookup), seed 3 at 98.71 MHz (-0.131 ns, shared buffer) and seed 7 at 87.57 MHz (-1.419 ns, a ten-LUT Gray decode in the report builder); six seeds were stopped (known issue 1). Earlier: on 705397e seed 1 met every clock (core_clk 106.54 MHz); on run 33 seeds 1 and 5 met every clock. **`make pnr` fails every seed on the reset recovery** (known issue 7), and with the fabric reset release no seed of four finished routing in 3.75 h (b476090, 109,910 to 187,964 arcs left) | run 36, netlist of cd32d54 (`runs/pnr-full-36.rst`); trial, 705397e (`runs/pnr-trial-705397e.rst`); run 33, df2fa91; release run, b476090 (`runs/release-3.rst`) |
| Every clock crossing listed and synchronized | met | met: all 6,007 crossing inputs of the netlist match the 101 rows of `flow/crossings.tsv`, which cover the 66 rows of the clock plan's crossing table (CI synthesis of c72fd21 and 0271efd); the RX FIFO transfers add a Gray count and two held rows, whose hold bounds are checked in simulation (receive unit case xferbad fails as it must); one synchronizer, that of the ordered buffer resets, has an OR of two bridge_clk resets ahead of it (named in the list); part of `make synth` | `scripts/check_cdc.py` in `make synth`, c72fd21 and 0271efd |
| Clock crossings within their bounds | met | met on seeds 1, 2, 3 and 7 of run 36, with every Gray pointer from core_clk into pkt_clk read net by net against 7.5 ns (worst 1.57 to 2.40 ns) and every other pair against its destination bound (worst 5.67 ns against 7.5 ns on seed 1); earlier on 705397e (worst Gray 1.44 ns) and run 33 | run 36, netlist of cd32d54; trial, 705397e |
| Registers kept through an asynchronous reset | no finding but the listed faults and reasoned waivers, every listed fault mended | met on the netlist: 355 findings on c72fd21 (354 on 4ef9d64), none a listed fault, all waived under 11 reasons; the report builder (8b7c3d8), the reset-loss counts and the statistics events (e8b541e, 0bf9b1b) were mended this revision (68 listed faults under four rows on 0271efd); three waivers at the telemetry stage and the counts' mend rest on reasoning and on rst_core's arrival time, which no routed run shows (known issues 7 and 23) | `scripts/check_reset_keep.py` in `make synth`, CI synthesis of c72fd21 and 4ef9d64 |
| Grant phase count paths | count 0.5 to 1.0 ns, grant count 9.0 ns | met on seeds 1, 2, 3 and 7 of run 36: every count bit 0.698 to 0.775 ns, every grant count bit within 1.270 to 1.932 ns; earlier on seeds 1, 4 and 5 of run 33; not met on seeds routed without the count scripts (known issue 3) | run 36, netlist of cd32d54; run 33, df2fa91; `runs/pnr-full-20.rst` |
| I/O budgets (RGMII, bridge, MDIO, PPS, resets) | every margin positive | every margin positive on seeds 1, 2, 3 and 7 of run 36 (RGMII receive setup 0.645 and hold 0.753 ns, RGMII transmit 0.166 ns, FX3 input 4.013 and 2.463 ns, output 4.495 and 2.137 ns, PPS 0.623 to 1.264 ns, MDIO above 101 ns), on assumed clock tree figures; 103 of 106 rows, the check failing every seed on the three reset recovery rows alone (known issues 5 and 7) | run 36, netlist of cd32d54 |
| Reset release onto the global nets | recovery slack shown | **not shown**: the nets are routed, but the global tree has no delay figure, so only the allowances are printed (on run 36 seed 1: rst_core 8.239 ns, por_core 8.130 ns, rst_pkt 13.488 ns); rst_tx_request needs none, its loads being tx_clk synchronizers; releasing the resets over fabric routing from copies of their release flops stalled the placer (runs 34 and 34b); with the copies loaded only after placement every seed placed, but none finished routing in 3.75 h (99739d9, b476090), so the recovery slack that `scripts/check_io_budget.py` reads from the copies was not read (known issue 7) | run 36, netlist of cd32d54; runs 34 and 34b, ed90910; release runs, 99739d9 and b476090 |
| Units out of context, a third above their clocks | met | **15 of 16 unit clocks on both seeds**: atw_tel_stage core_clk gives 126.3 MHz on seed 1 against 133 (135.9 on seed 2), through one long route from a capture unit's ring write pointer (`runs/ooc.rst`, known issue 22); atw_buffer core_clk, which missed on seed 1 of 4ef9d64 (127.1 MHz), gives 133.3 and 142.3 MHz with the second area cut | `make ooc` (`flow/ooc.py`) on 000b74e, RTL of c72fd21; 4ef9d64 |
| LUT use | about 52,000 (plan) | **68,942 LUT4 equivalents and 58,512 flip-flops after synthesis, 77,136 TRELLIS_COMB after packing (92 %) on c72fd21 and 8d40cb0**, the netlist of run 36 (known issue 2); 68,956, 58,511 and 77,150 on 17ffec3 (run 35); 69,430 and 78,002 (93 %) on 4ef9d64 before the second area cut; 67,546 and 81,092 (97 %) on 0271efd before the carry map; 63,136 LUT4 equivalents and 74,470 TRELLIS_COMB (89 %) on 705397e; 61,525 and 72,733 (86 %) on df2fa91, run 33 | CI synthesis and pack of 8d40cb0 and c72fd21; run 36, netlist of cd32d54; CI of 4ef9d64 and 0271efd; trial of 705397e; run 33, df2fa91 |
| EBR | at most 208, ceiling 207 | 199 (207 before the staging RAM moved into distributed RAM) | CI synthesis of 4ef9d64 |
| Global nets | at most 16, every one routed | 16 promoted and 16 routed to every load on seeds 1, 2, 3 and 7 of run 36; the eight that reach EBR clock or set/reset pins on globals 0 to 7, the receive clocks on 8 to 15; `flow/order_globals.py` fails a run that would leave a net without a global | run 36, netlist of cd32d54; run 33, df2fa91 |
| Bitstream | packs from a seed that meets timing | packs from seed 1 of run 36, which meets every clock (`ecppack --compress`, 2,028,086 bytes, not committed, no device programmed); that seed fails the reset recovery rows of the I/O check (known issue 7), so the image is not released | run 36, netlist of cd32d54 |
| Line rate, 8 ports, 64, 65 and 1,518 bytes | no loss | met, line_rate_64 (11.901 Mpps), line_rate_65 and line_rate_1518 pass with no late start | full-rate suite, 35008f6 (RTL of df2fa91, 14 of 14) |
| Back-to-back frames behind a backlog, 64 to 104 bytes, 8 ports | no late start | met, short case late_start_backlog | short suite, c8646b9 |
| The same at the buffer bounds, every spare grant withheld and every descriptor at 17 cycles, 64 to 104 and 1,518 bytes | no late start, no loss, TX_CUT 0 | met, short case worst_grant_backlog: every grant gap 8 cycles, first word at most 14 cycles after its descriptor, no late start at the MACs or pins; the arbiter's grant properties proven by induction (known issue 8) | short suite, c8646b9; `tests/formal/arbiter`, e956bb4 |
| Three-record strips at a sink port that reads alone, every descriptor at 17 cycles and the first grant at its longest, 116 to 148 and 1,400 to 1,570 bytes | no late start, no cut frame, TX_CUT 0 | met, short case strip_three_records: 388 strips, 39 of them at descriptor 17 and first word 9 cycles, smallest lead margin 3 tx cycles (24 ns), every frame 644.0 ns from grant edge to pins; fails with the header held 30 ns longer. While other ports read, strips start up to 200 ns late (known issue 19) | short suite, c2d8956 and c8646b9 |
| Byte parity in every lane and row of the store | every frame with an error leaves with an inverted FCS, counted | met, short case parity_store (48 words, 48 lane and row pairs, 48 inverted FCS, PARITY_ERR 6 per port) and buffer bench parity_rows; M001 and M002 caught by both | short suite, c8646b9; `mutate.py run --only M001 M002`, 8777da7 |
| PHY management on both buses | clause 22 frames and timing at +50 ppm | met, short case mdio_phy: frames, read data, write read-back, busy flag and absent PHYs on both buses, 32 preamble ones and every bit of ST, op code, addresses and write data driven by the switch (the model counts only driven ones since 720a749, and planted fault M017, which leaves the first preamble bit released, fails mdio_phy and meet_registers with 31), MDC period 420 ns, high time and hold met (failed on 568540e, fixed in ad8ce8f); `atw_mdio.v` at 100 % line coverage | short suite, c8646b9; mdio_phy and meet_registers with and without M017, 720a749 (`runs/ci.rst` section 21); `runs/sim-short.rst` section 17 |
| Report commit behind bad commands | commit within 1,024 + 14 k + 16 cycles (k commands read while due) | met, short case bridge_bad_commands: 150 bad commands, commit 2,306 cycles after the last word against 2,328; no bound without one on the host's commands (known issue 9) | short suite, c8646b9 |
| Sink ports chained at 64 bytes | no loss | met, chain_sink_64 | release run, 70a3223 (14 of 14) |
| Transit ports at line rate with records, and at full ingress rate | no loss; only CONG_DROP, equal to the excess | met, transit_rate_64, transit_rate_1518, transit_rate_shim and transit_congested_64 pass | release run, 70a3223 (14 of 14) |
| RX clocks at +100 and -100 ppm | no loss | met, 11.905 and 11.903 Mpps | release run, 70a3223 (14 of 14) |
| Telemetry at line rate, 8K flows, at least 256 MB/s offered | no frame loss, DIGEST_DROP 0, export at least 256 MB/s over 1 ms | met, DIGEST_DROP 0, 301.8 MB/s over the best 1 ms, 24,460 reports, no gap, no frame loss, every report equal to the model (known issue 4) | full-rate suite (tel_rate_8k), 35008f6 |
| 125 us host stall at that rate | REPORT_DROP 0 | met, FLAGA high 126.4 us, no sequence gap | full-rate suite, 35008f6 |
| 200 us host stall | drops counted, gap visible, numbering resumes | met, one visible gap of 301 reports, numbering resumed | full-rate suite, 35008f6 |
| Report stream against the bit-exact model | field by field | every received report equal to the model's | short suite, c8646b9; release run, 70a3223 |
| False suppression at 8K flows | under 1 % | 0.128 % in the model at the worst bank load; 0.111 % in the RTL at full rate (12 of 10,816 changes, the model's count for the same traffic) | `runs/model-stats.rst`; release run (tel_rate_8k), 70a3223 |
| Idle 64-byte latency | under 2 us | met, 1,571 to 1,691 ns pin to pin (1,546 to 1,682 ns before the RX FIFO transfers, 70a3223) | full-rate suite, 35008f6 |
| Hop latency against the pin-to-pin time | within one core clock (10 ns) | met in simulation over every record of the short suite (-5.0 to +5.0 ns), drr_small_quantum and drr_small_quantum_sink included since the quanta are scaled (0712d7b; before it a 1-byte quantum delayed a record 45 us) and, since b5ca8c4, for strips that start late at a sink port while other ports read (strip_late_reports, 150 late strips within -4.6 to +4.7 ns; before it up to 204 ns early, known issue 19); on the device it rests on the count paths (known issue 3), and the device was not routed with the late-start correction | short suite, 0271efd (CI), 84a6ecb, c8646b9 and b5ca8c4; `runs/sim-tx-phase.rst`, `runs/tx-count-path.rst`, `runs/strip-late-start.rst` |
| Frames lost to a core_clk reset | counted | met in simulation, counted in ING_RESET from the RX FIFO commit to the class queues, 3,197 committed frames not delivered and 3,197 counted in reset_core_inflight (ING_RESET 64, 42 of them from the RX FIFOs). A copy refused at the reset edge keeps its CONG_DROP count (buffer bench reset_cong). Since e8b541e the counts sample the cleared units through two flops that only por_core clears, so no half-cleared sample is counted, which rests on the reset keep check and on rst_core's arrival time (known issues 7 and 23) | short suite and unit benches, c456c7e |
| Short top-level suite | all pass | met, 73 passed, 0 failed on 8d40cb0, c72fd21 and 5c543bc with meet_digest_drop making its DIGEST_DROP losses from pkt_clk resets (known issue 29), `tests/known_failures.txt` empty; 72 passed and 1 failed as listed on 7775c6d | `.ci/run`, 8d40cb0, c72fd21, 5c543bc and 7775c6d (`runs/ci.rst` sections 19 and 20) |
| Unit benches | all pass | all pass in CI on 5c543bc, with the buffer bench's drr_alone, drr_timing and sched_bounds (the first two written from the specification, failing on c61192c), the report bench's flushcore, flushboth, coredrain and skip, the stage bench's evict, the lookup bench's late request check with its planted fault, the export reset bench at 100 and 25 MHz (12 planted faults), the receive bench's disablesweep and the time bench's reset releases; the TX bench runs 11 of 11 as expected, 10 passed and its delayed count case an expected failure, its core_clk reset at two phases passing since the checker matches takes by frame number (known issue 24) | `make unit` in `.ci/run`, 5c543bc and 4ef9d64 |
| Flow checker tests | all pass | 316 passed in CI on 720a749, with the planted-fault runner's context anchors, its ties and its invert-constant operator seen to fail on the older script; 303 passed in CI on 8d40cb0, with the case files' check directive and the floorplan report's kept blocks seen to fail on bad inputs; 288 on c72fd21 and 5c543bc, with the netlist RAM model's read reset, the meeting loop left open, the case option and document checks seen to fail on bad files and the RX FIFO EBR placement on a small design; 189 on 4ef9d64, with the carry map's SAT proofs and swapped map, the reset keep check on its small designs, the per-net Gray pointer bound failing on a route between 7.5 and 12 ns, and the document markup | `make flow-test` in `.ci/run`, 720a749, 8d40cb0, 5c543bc and 4ef9d64 |
| CI from a fresh clone, empty HOME | passes in about 20 minutes | 9 passed, 0 failed in 1,031 s on 3f13833, 1,165 s on c2401f0 and 1,026 s on 720a749 (17 to 19 minutes, alone on the machine, Debian's python3, flow tests 316, short suite 73 passed, 16 planted faults caught, `runs/ci.rst` section 21); in 915 s on e7b5db7 (one apt-get run for missing Python modules; the modules were already installed, and the install block was run alone with a missing module, where it failed as it must) and in 929 s on 00fb8f5 (15.5 minutes, alone on the machine, Debian's python3, flow tests 303, short suite 73 passed, 15 planted faults caught) and in 1,030 s on 8d40cb0 (17.2 minutes, at low priority beside five place and route jobs) with Debian's own python3 first on the PATH, whose pytest and docutils CI installed from Debian's packages (the clone before 8d40cb0 failed there, pip being refused, `runs/ci.rst` section 20); short suite 73 passed, flow tests 303, planted faults 15 caught, M006 equivalent; 962 s on c72fd21, 1,126 s on 5c543bc and 1,192 s on 7775c6d with the login python3 | `.ci/run` from fresh clones with an empty HOME, 3f13833, c2401f0, 720a749, e7b5db7, 00fb8f5, 8d40cb0, c72fd21, 5c543bc and 7775c6d |
| Line coverage of the RTL | 90 % | met, 98.0 % (4,865 of 4,963 lines) over the top-level cases, the MDIO master at 100 % | release run, 70a3223; 98.0 % again in the release run of 99739d9 |
| Four-state run (Icarus) | no unknown control output | met | release run, 70a3223 |
| Netlist smoke test | passes, and fails with the 36-bit EBR halves swapped | met on the netlist of cd32d54 (RTL of c72fd21, run 36's): the smoke case passes and fails with the 36-bit EBR halves swapped (9 failures, 984 s), and `scripts/check_ebr_halves.py` passes; on the netlist of 4ef9d64 (with the carry map) the smoke case passes and fails with the 36-bit EBR halves swapped (9 failures, 869 s); tel_formats run the same way passes on the netlist of 7a9e2c8 with all 70 reports equal to the RTL's, since the testbench's RAM model takes the read reset of the telemetry metadata banks (known issue 30, `runs/netlist-tel-formats.rst` sections 5 and 6); the smoke case passes on the synth_ecp5 netlist in Verilator and fails with the 36-bit EBR halves swapped (9 failures on 70a3223); on the netlist of df2fa91 (run 33's) it passes and fails with the halves swapped (9 failures, 731 s), and on ed90910, with the reset release copies, it did the same (996 s); `scripts/check_ebr_halves.py` finds every pin of its six test EBRs in the order it expects in the placed design and configuration | `scripts/netlist_smoke.py`, cd32d54, 7a9e2c8, 4ef9d64 and 53cd021 (netlist of df2fa91); release run, 70a3223; `runs/sim-netlist.rst` section 7 |
| Protocol models (Rumur) | pass | both pass, all seven fault variants caught | release run, 70a3223; `runs/murphi.rst` |
| Pin and bank plan | every port on its planned pin and standard | met, 154 pins | `make pincheck`, c8646b9 |
| Planted faults | each caught | 16 caught in CI on 720a749, with M017 (the MDIO master's first MDC rise with MDIO still released, 31 driven preamble ones, caught by mdio_phy since the model counts only driven ones); 15 caught in CI on 5c543bc and 4ef9d64; M006 shown equivalent and kept listed (CI, 0d27e59); the rows added in 309c78d: M012 (each receive port samples the next PHY's RXD pins, caught by the receive path's netlist crossing check), M013 (LEAD 70 to 71, strip_three_records), M014 (one more cycle in every bridge command read, bridge_bad_commands), M015 (the floorplan report's 90 % box, its tests) and M016 (the I/O budget check's receive delay setting, its tests); M001 and M002 are now caught by the buffer bench's parity_rows | `make mutate` in CI, 720a749 (`runs/ci.rst` section 21) and 309c78d (section 14) |
| Release run from a clean clone | passes in about four hours | **not met**: on b476090 (the reset trees and the registered rewrite take) 15 of 17 parts passed again (every simulation, synthesis, out-of-context, coverage, netlist, model and flow part), place and route failed with no seed routed at the 3.75-hour limit (109,910 to 187,964 of about 327,500 arcs left) and the bitstream did not run; wall time 15,093 s (4.19 h) (`runs/release-3.rst`). On 99739d9 the same parts passed and failed (14,876 s, `runs/release-2.rst`); on 70a3223 likewise (`runs/release-1.rst`) | release runs, b476090, 99739d9 and 70a3223 |

The routed results of the whole device are given below (Fmax in MHz, the
best and worst routed seed of each run). Up to run 32 they are data-path
figures: on runs 31 and 32 the clock nets other than the receive clocks had
no route and were timed with no delay, and the runs before them that
promoted the same sixteen nets are taken to share the fault. Run 33 is the
first with every global net routed. Runs 1 to 6 are the image without
telemetry. No hold or min-time violation was listed in any routed seed. The
router1 route of run 9 was made without clock constraints, so its figures
are routed delays but not a timing-driven result.

| Run | Commit | Seeds routed | core_clk (100) | tx_clk (125) | worst rx_clk (125) | pkt_clk (62.5) | bridge_clk (100) |
|---|---|---|---|---|---|---|---|
| 5 | 229d6a7, analytic placer | 2 of 2 | 89.0 to 93.0 | 122.6 to 123.8 | 158.5 to 169.3 | 81.9 to 83.6 | 106.1 to 107.0 |
| 6 | 8cb10c5, analytic placer | 4 of 4 | 83.4 to 93.7 | 120.6 to 131.0 | 154.8 to 165.9 | 83.3 to 89.0 | 107.5 to 127.6 |
| 7 | 669b4ed, telemetry, density 0.7 | 0 of 4 | not routed | not routed | not routed | not routed | not routed |
| 8 | e4f01b1, telemetry, density 0.9 | 0 of 4 | not routed, placement estimate 54.7 to 64.1 | not routed | not routed | not routed | not routed |
| 9 | 10a3a24 (83 %), router1, clocks unconstrained | 1 of 1 finished | 84.85 | 129.13 | 179.12 | 82.65 | 115.54 |
| 10 | 3718aa4 (77 %), router1 | 1 of 4 (three looped) | 87.01 | 148.43 | 169.64 | 81.43 | 144.57 |
| 11 | c78c9bc (78 %), router1 | 0 of 4 finished (two looped, two stopped unfinished) | not finished | not finished | not finished | not finished | not finished |
| 12 | 25dc1e3 (78 %), tx reset request global | 4 of 4 | 77.67 to 87.67 | 137.89 to 158.35 | 162.58 to 175.41 | 82.63 to 95.05 | 117.98 to 130.58 |
| 13 | 75fd421 (80 %), capture walk registers | 3 of 4 (seed 2 stopped) | 81.69 to 87.52 | 141.68 to 151.52 | 153.35 to 169.18 | 79.42 to 91.68 | 119.77 to 121.34 |
| 14 | 1bf812d (81 %), observed egress registered, event FIFO room flag | 0 of 4 finished (stopped unfinished) | placement estimate 76.30 (seed 2) and 64.57 (seed 4) | not finished | not finished | not finished | not finished |
| 16 | 1bf812d again (81 %), four analytic and four static placer seeds | 1 of 8 (the others stalled in placement or were stopped) | 98.60 | 162.10 | 148.68 | 87.66 | 105.52 |
| 17 | 66c7a20 | 0 of 8, stopped in placement for run 18 | not routed | not routed | not routed | not routed | not routed |
| 18 | c4bc37e (81 %), density 0.9 and 0.8, static placer | 0 of 12: eight stalled in placement, one failed legalization, three stopped while routing | placement estimates 67.5 to 78.8 | not routed | not routed | not routed | not routed |
| 19 | daadc9c, densities 0.9 and 0.8 | 0 of 10, all in the placer's first iteration after 65 minutes, then stopped | no estimate | not routed | not routed | not routed | not routed |
| 20 | daadc9c, six seeds, one more with the placer's debug log | 0 of 6, one through the first iteration in 1,374 s, then stopped | not routed | not routed | not routed | not routed | not routed |
| 21 | fdfea26 (81 %), every data register on its domain reset, count scripts on four seeds | 4 of 4 with the count scripts (the other four stopped for run 22) | 97.03 to 100.86 | 115.41 to 166.17 | 163.32 to 186.53 | 79.74 to 95.33 | 123.52 to 129.67 |
| 22 | 7f311fb (82 %), registered grant window | 4 of 8 (four stopped for run 23) | 91.97 to 102.07 | 115.59 to 166.67 | 171.38 to 182.52 | 76.30 to 95.90 | 109.23 to 133.64 |
| 23 | 347bb26 (84 %), registered capture slot take, TX FIFO EBRs by their ports, count scripts | 5 of 6, seeds 4 and 6 meet every clock (seed 2 stopped while routing) | 94.49 to 102.66 | 167.08 to 173.61 | 155.21 to 179.08 | 92.95 to 96.54 | 124.12 to 138.58 |
| 24 | 7f311fb again, TX FIFO EBRs by their ports | 0 of 4, stopped while routing so that run 23 could finish | not routed | not routed | not routed | not routed | not routed |
| 25 | 297b8b0 (85 %), store EBR output registers, registered register decode, tx reset copies | 6 of 6, every clock met on each, seed 5 over one crossing bound | 103.71 to 106.88 | 153.21 to 173.43 | 155.91 to 176.24 | 82.26 to 96.37 | 122.26 to 150.65 |
| 26 | e16aca3 (branch), per-port power-up tx request | 6 of 6, seeds 1, 2, 4 and 5 meet every clock | 97.18 to 106.97 | 166.61 to 173.88 | 164.15 to 187.83 | 87.87 to 101.28 | 117.76 to 133.69 |
| 27 | 015dd66 (85 %), per-port power-up tx request, registered capture split fields | 5 of 6 (seed 3 stopped), every clock met on each | 101.35 to 103.97 | 160.33 to 170.65 | 169.78 to 190.11 | 85.43 to 95.94 | 123.62 to 128.90 |
| 28 | c95a056, parser tests on the masked input word | 6 of 6, seeds 1, 3 and 6 meet every clock | 94.35 to 107.02 | 165.54 to 177.21 | 162.13 to 184.81 | 91.65 to 97.60 | 122.85 to 134.30 |
| 29 | fe8e58f, capture jump targets registered | 0 of 6, stopped while routing for run 30 | not routed | not routed | not routed | not routed | not routed |
| 30 | 82f43cf (85 %), parser tests on the unmasked bytes | 5 of 6 when this revision was made, seeds 1, 3, 5 and 6 meet every clock (data paths) | 98.93 to 106.28 | 168.18 to 171.47 | 161.19 to 184.16 | 83.56 to 95.34 | 129.40 to 132.14 |
| 31 | 568540e (86 %), statistics select in fabric, write decode registered | 5 of 6 (seed 2 stopped); data paths of seeds 3, 4 and 6 meet every clock; 8 of 16 global nets routed on each | 97.30 to 108.93 | 167.39 to 172.56 | 162.95 to 182.98 | 93.62 to 98.81 | 126.14 to 139.18 |
| 32 | ad8ce8f, registered register read selects, seeds 5 to 8 | 1 of 4 (three stopped for the release run); data paths of seed 6 meet every clock; 8 of 16 global nets routed | 109.55 | 169.46 | 181.98 | 94.43 | 138.70 |
| Release | 70a3223 (RTL of ad8ce8f, the netlist of run 32) | 1 of 4 when this revision was made (seeds 1 to 3 routing); data paths of seed 4 meet every clock; 8 of 16 global nets routed | 107.37 | 160.00 | 184.40 | 92.43 | 133.53 |
| 33 | df2fa91 (86 %), RX FIFO written in core_clk, global order script | 3 of 6 (seeds 2, 3 and 6 stopped while routing after 251 minutes); all 16 global nets routed; seeds 1 and 5 meet every clock | 91.92 to 104.92 | 141.32 to 169.35 | 170.10 to 180.51 | 94.26 to 103.75 | 137.12 to 148.79 |
| 34, 34b | ed90910, resets on fabric routing from 115 and 81 copies of their release flops | 0 of 8, no seed past the analytic placer's first iteration in 31 and 29 minutes, stopped | not placed | not placed | not placed | not placed | not placed |
| Release | 99739d9 (RTL of df2fa91), resets split onto 60 region copies after placement | 0 of 4, every seed placed and stopped while routing at the 3.75-hour limit (43,126 to 162,618 of 352,245 arcs left) | not routed | not routed | not routed | not routed | not routed |
| Release | b476090, the region copies' nets routed as trees before router1 | 0 of 4, every seed placed and stopped while routing at the 3.75-hour limit (109,910 to 187,964 of about 327,500 arcs left) | not routed | not routed | not routed | not routed | not routed |
| Trial | 705397e (89 %), resets on their global nets as on run 33 | 1 of 2 (seed 2 stopped with 104,138 arcs left) and a static placement stopped; seed 1 meets every clock | 106.54 | 164.61 | 162.05 | 95.62 | 142.29 |
| 35 | 17ffec3 (92 %), RX FIFO EBRs fixed beside their pins, resets on their global nets | 0 of 10, the best seed 10,472 arcs short after 8,063 s when the record was made | not routed | not routed | not routed | not routed | not routed |
| 36 | netlist of cd32d54 (RTL of c72fd21, 92 %), as run 35 | 4 of 10 (six stopped while routing); seed 1 meets every clock, seeds 2, 3 and 7 miss core_clk | 87.57 to 103.06 | 167.79 to 171.79 | 126.21 to 173.37 | 89.24 to 95.79 | 127.96 to 139.63 |

## Known issues

Each entry gives the reason. Numbers refer to this list only.

1. **The image is not closed: one seed of the final RTL meets every
   clock, the other three routed seeds miss core_clk, and the reset
   release is not shown.** Run 36 (`runs/pnr-full-36.rst`) placed the
   netlist of cd32d54 (RTL of c72fd21) on ten seeds with the resets on
   their global nets, and seeds 1, 2, 3 and 7 finished routing in 10,148
   to 11,842 s of router1. Seed 1 meets every clock with no hold
   violation, the count paths, the crossings and the I/O budgets but the
   reset recovery (known issue 7). Seed 2 misses core_clk by 0.007 ns from
   the lookup's pending read pointer through its distributed RAM to the
   result FIFO (10.01 ns, 7.81 ns of it routing), seed 3 by 0.131 ns from
   the receive arbiter's frame length through the shared buffer's cell
   count adder (10.13 ns, 7.41 ns routing), and seed 7 by 1.419 ns on the
   report builder's Gray to binary decode of the ordered buffer's delivered
   count (`delivered_bin_core` in `rtl/tel/atw_report.v`), which synthesis
   maps as a chain of ten LUT4 (11.42 ns, 9.23 ns routing). Built bit by
   bit, each bit is an XOR of at most 12 inputs, two LUT4 levels, and the
   readter's 14-bit decode beside it has the same form. Changing the RTL
   needs a new layout, which this revision does not make. An ECO of seed
   2 (its worst path's nets ripped up and routed again in the reloaded
   design) was tried three ways and did not run, because nextpnr's router
   routes the global network again and could not reach a LUT input past
   the kept routing (`runs/pnr-full-36.rst`, section 4). Seeds 4, 5, 6,
   8, 9 and 10 were stopped behind the others to keep memory and cores for
   them. The release rule needs the committed seed and one other, so it is
   not met. What limits it is routing delay on core_clk paths of 10 to 11
   ns with 7.4 to 9.2 ns of routing at 92 % of the LUTs, and router1's
   time, 2.8 to 3.3 hours a seed, which bounds the seeds a session can
   route. Earlier layouts met the rule on the
   clocks: run 33 (df2fa91) with seeds 1 and 5 and the trial of 705397e
   with seed 1. nextpnr-ecp5 (0.11.1) routes a global net onto globals 0
   to 7 only when any of its loads is not a flip-flop, LUTRAM or IOLOGIC
   clock pin, skips such a net without a message once those eight are
   taken, and gives a global net no delay; `flow/order_globals.py` puts the
   eight nets that reach fabric pins first, and all sixteen are routed on
   every seed since run 33. In the release runs of 99739d9 and b476090,
   which release the resets over fabric routing, no seed finished routing
   within the 3.75-hour limit (`runs/release-2.rst`, `runs/release-3.rst`).
2. **The image is larger than planned.** Synthesis of cd32d54 (RTL of
   c72fd21), the netlist of run 36, gives 68,942 LUT4 equivalents (a CCU2C
   counted as two), 58,512 flip-flops and 199 EBR, which nextpnr packs
   into 77,136 TRELLIS_COMB (92 %), 58,405 TRELLIS_FF and 2,027
   TRELLIS_RAMW (run 36; the same in CI of 8d40cb0). 17ffec3, the netlist
   of run 35, gave 68,956, 58,511 and 77,150 TRELLIS_COMB.
   Since 4ef9d64 (69,430 LUT4 equivalents, 78,002 TRELLIS_COMB) the
   pending adders of atw_stats make their own zero carry, so the packer no
   longer adds a feed-in to each of the 189, and compares against
   constants in the buffer port, the asynchronous FIFO and the receive MAC
   are built in LUTs instead of carry chains, 852 fewer TRELLIS_COMB, each
   module proven equal to its earlier version (`runs/area-cut-2.rst`).
   The 2,027 DPR16X4 take 12,162 of the TRELLIS_COMB, six each, because
   the two LUTs of each write slice are blocked. Since 0271efd
   (67,546 LUT4 equivalents, 81,092 TRELLIS_COMB) the carry map
   (`flow/ccu2c_map.v`, known issue 31) stops the packer adding a feed-in
   and a feed-out CCU2C to nearly every carry chain, 3,349 fewer
   TRELLIS_COMB on 3e73c5c, which raises the LUT4 equivalents because
   more chains use CCU2C halves, and the slot give-up added about 400 LUT4
   to the telemetry stage (`runs/area-cut.rst`). Since
   705397e (63,136 LUT4 equivalents, 74,470 TRELLIS_COMB) the four-word
   report builder moved each capture unit's staging RAM from one EBR into
   four lanes of distributed RAM, because an EBR reads at most 36 bits a
   cycle (about 4,700 TRELLIS_COMB, 8 EBR freed), and the DRR quantum
   scaling added about 1,080 LUT4 to the shared buffer
   (`runs/report-builder-width.rst`, `runs/ooc-drr-scale.rst`). Synthesis of df2fa91 gives
   61,525 LUT4 equivalents and 53,798 flip-flops against the plan's 51,900
   LUTs, and nextpnr packed it into 72,733 TRELLIS_COMB (86 %) with 207 of
   208 EBR on run 33 seed 1 (ad8ce8f: 60,617, 52,526 and 71,914 for 568540e;
   82f43cf: 60,412, 52,436 and 71,582; 297b8b0: 60,354, 52,200 and 71,494; 347bb26: 59,617, 52,526 and 70,629; 1bf812d: 58,209, 54,881 and
   68,067; c78c9bc: 55,950, 52,012 and 65,248). The RX FIFO transfers of
   df2fa91 add a 128-bit full-word copy per port and the core_clk write
   select, about 900 LUT4 and 1,270 flip-flops. The capture unit's record
   store of a44754a moved about 2,600 flip-flops into distributed RAM and
   added about 900 LUT4, and its timing registers and parallel next-dword
   values add about 1,250 LUT4 and 340 CCU2C. The register stage on the
   observed egress interface adds 2,280 flip-flops. A DPR16X4 takes six
   TRELLIS_COMB, so distributed RAM weighs three times more after packing
   than in the LUT4 equivalents. The store's one-hot row select of 297b8b0
   replaced the row registers' synchronous clears with AND-OR terms. Against
   the requirements' estimate table the shared buffer is about twice its
   estimate and the sampler, report builder and ordered buffer row more
   than four times, because each of the eight capture units keeps a 16 x
   128-bit word ring and its walker (`runs/synth-units.rst`, 4db2e79).
   Synthesis fails above 207 EBR. The estimates are estimates,
   and the design was neither padded nor cut to meet them.
3. **The grant phase count paths meet their bound only through the count
   scripts.** The correction (Egress Path chapter, section 3.4) needs the tx
   cycle count to arrive at its sampling flop within 0.5 to 1.0 ns and the
   grant count within 9.0 ns, and `scripts/check_count_paths.py` reads both
   per net from the report of every seed of `make pnr`. The router sees no
   timing on these tx_clk to core_clk nets, and without help 11 to 23 of
   the 32 count bits arrived at up to 2.08 ns on the routed seeds of runs
   12, 13 and 16. `flow/count_place.py` fixes each port's count register in
   the logic tile nearest its TXC pin and the sampling flops in the next
   tile, and `flow/count_route.py` locks the 32 count routes on their
   fastest disjoint wires before routing. With both, every count bit of
   every seed of runs 21 to 30 that finished routing with them arrives
   within 0.698 to 0.775 ns, and both run in `make pnr` (DR-27). The seeds of run 22
   routed without them missed the bound again. A count path past its bound
   leaves every hop record 2 ns off per 2 ns step of the grid.
4. **The wait for the report builder is bounded, and beyond it reports
   are given up whole, but the bound and the give-up rest on derivation
   and simulation.** Since 422365a the builder takes four words per core
   cycle from 128-bit staging rows and the request register visits the
   ports in turn, so a request waits at most 8 C_max - 1 cycles, with C_max
   the longest report in rows (telemetry chapter, section 13.3). By that
   bound four slots hold 64-byte copies at a transit port with one 16-word
   report, or one 24-word report with no margin. Beyond it (32-word
   reports, a postcard on every copy, most copies at sink ports) a copy
   that finds every slot busy gives up the oldest slot whose reports are
   decided and wait behind the port's offered slot, and those reports drop
   whole, each counted in REPORT_DROP (a postcard also in REPORT_POSTCARD)
   and each leaving a gap in the numbering (6d128c8, `runs/slot-overrun.rst`).
   tel_slot_overrun, every port at line rate with every 64-byte copy a new
   IPv6 flow sampled for a postcard at a sink port, now passes with
   DIGEST_DROP 0 and REPORT_DROP 3,618 equal to the gaps, where it gave
   DIGEST_DROP 77 before. A copy still loses its event and postcard, in
   DIGEST_DROP, when no slot frees and none can be given up within its
   seven-cycle take window, which the bound does not exclude for every
   traffic. The given-up reports are dropped while the ordered buffer may
   still have room, so under such overload reports are lost ahead of the
   buffer, counted and with gaps, rather than only at a full buffer. A
   record can still wait in the capture unit's record store up to 16
   cycles a word while the walker writes, which the bound does not
   include. The staging RAM moved from one EBR per capture unit into
   distributed RAM, about 4,700 more TRELLIS_COMB.
5. **I/O margins rest on assumed clock trees.** The Budgets chapter
   (section 12) gives every external interface its budget with the Trellis
   speed-8 pad and IOLOGIC figures and marks the assumed ones (the PHY's
   internal delay, the FX3 setup, hold and clock-to-out figures from the
   slave-FIFO reference, the tx_clk tree skew and the IFCLK insertion delay,
   which nextpnr does not give a global net). `scripts/check_io_budget.py`
   reads each seed's reloaded routed design in `make pnr`. On seeds 1 and 4
   of run 33, with every clock routed, every margin is positive (RGMII
   receive 0.645 and 0.753 ns, transmit 0.166 ns, FX3 input 4.013 and
   2.463 ns, output 4.495 and 2.137 ns), and only the reset recovery fails
   (known issue 7). Because the tree delays are assumed, the transmit and
   bridge margins equal the hand-made figures of run 31. DR-10 stays open
   until a release run gives these figures.
6. **Clock-crossing delays from a timing-driven route.**
   `scripts/check_crossings.py` reads the worst routed path of every clock
   pair and checks it against the bound of its destination clock on every
   seed of `make pnr`. Since 249f8ab it also reads every Gray pointer from
   core_clk into pkt_clk net by net from the routed report and holds it to
   7.5 ns, one core_clk period at its closure aim, where the pair's bound is
   12 ns. The runs named here were judged before that change, with those
   pointers at 12 ns. The trial of 705397e was read with it on seed 1,
   where every such pointer arrives within 1.44 ns. It passes on seeds 1, 4 and 5 of run 33, the first with
   every clock routed, and on every finished seed of runs 27 to 32, whose
   clock nets other than the receive clocks had no route. The 8.17 ns tx
   reset request crossing of run 10 is gone since that request has its own
   global net. The grant phase counts, whose bounds are tighter than the
   pair's longest path, are read per net by `scripts/check_count_paths.py`
   (known issue 3). nextpnr gives every clock net no delay, so the skew
   between two clock trees is not in these figures.
7. **Reset release onto the global nets is not shown.** por_core,
   rst_core and rst_pkt reach their 4,400, 30,700 and 4,700 LSR pins over
   global nets, which are routed since run 33 but have no delay figure in
   nextpnr or the Trellis database. The check prints each seed's allowance
   for the DCCA and the tree instead (rst_core 8.239 ns, por_core 8.130 ns
   and rst_pkt 13.488 ns on run 36 seed 1) and fails, because an allowance is
   not a slack. rst_tx_request needs none, as its loads are the egress
   ports' tx_clk reset synchronizers. A release over fabric routing, which
   nextpnr times, was tried in ed90910: `flow/reset_tree.py` copied each
   reset's last synchronizer flop once per group of loads. With 115 copies
   (run 34) and then 81, one per unit or unit port (run 34b), no seed left
   the analytic placer's first iteration in 31 and 29 minutes, against 73 to
   111 s on run 33, because the flip-flops of a logic tile share one LSR net
   (known issue 18), and the copies were taken out again (1b5076f,
   `runs/pnr-full-33.rst`). A single fabric net per reset missed a tx_clk
   period in the first whole-device run. No Lattice figure for the primary
   clock tree was found on this machine or with the document search. The
   third attempt, in 99739d9, keeps the copies unloaded through placement
   (`flow/reset_copies.py`: 12, 40 and 8) and moves each region's loads onto
   its copy in a pre-route step (`flow/reset_split.py`), and
   `scripts/check_io_budget.py` gives each reset its recovery slack from the
   copies' routed set/reset wires. Every seed of the release run placed, but
   the copies' nets raised the router's arcs from 327,637 to 352,245, and
   no seed finished routing in 3.75 h; seed 1 still had 126,942 arcs left
   after the 114 minutes in which run 33's seed 1 had finished. The farthest
   load of a region is up to 50 tiles from its copy on seed 1, and 22 of the
   60 copies sit outside their region's box. The recovery slack therefore
   remains unshown on both ways of distributing the resets. What limits it
   is the router's time with about 40,000 set/reset pins on fabric wires.
   router1 routes every arc from its net's source and shares a net's wires
   only by a bonus that falls with the arc's criticality, and router2 did
   not converge on the release placements (its overused wires fell to about
   33,000 and rose again). The fourth attempt, in b476090, keeps the copies
   and the split and routes each copy's net as one tree before router1
   (`flow/reset_route.py`, bound STRENGTH_STRONG so that router1 can still
   take a wire that another arc cannot do without). On the placements of
   seeds 1 and 3 of the release run the 60 trees took 71,842 and 72,240
   pips in 618 and 674 s, with latest arrivals of 4.974 to 6.424 ns, and
   router1 started with 327,424 arcs, as many as with the resets on their
   global nets; on seed 2's placement the script stopped at its then 8.0 ns
   limit with one tree at 8.081 ns (`runs/reset-route-trial.rst`). In the
   release run of b476090 every seed placed and got its trees (71,646 to
   72,054 pips, latest arrivals 4.6 to 7.5 ns), router1 started with about
   327,500 arcs, and still no seed finished routing in 3.75 h (109,910 to
   187,964 arcs left, `runs/release-3.rst`), so the recovery slack was not
   read. This is the fourth attempt that missed. On the earlier release's
   seed 1 placement router1 is slow with the resets on their global nets as
   well (116,716 arcs left after 6,594 s), so the placements themselves now
   limit routing; the router2 congestion map of that placement is led by
   the lookup unit's parser, the RX FIFO write controls and the constant
   nets (`runs/reset-route-trial.rst` section 5), which are the next things
   to change. Counted
   by router1's iteration, the trees left 10,000 to 16,000 more arcs than
   the resets on their global nets and 7,000 to 12,000 fewer than the
   release seed without them; their 71,842 pips are about 4.5 % of the
   wires in use. The tree tests of 11d9b93 found three gaps left open:
   router1 may route part of a tree again (24 wires left unused on a small
   design), which the documents' claim that a tree is given up only where
   another arc has no other way does not cover; a reset whose loads sit in
   fewer tiles than it has copies leaves a copy unloaded, and
   `flow/reset_route.py` then stops the run; and `scripts/check_io_budget.py`
   passes an unloaded copy, which the Budgets chapter, section 12.5, does
   not allow. 
8. **Back-to-back frames at the buffer bounds meet the first-grant bound
   only where the slot phase gives it.** The read arbiter gives every port
   its own slot, and its grant properties (a registered request granted
   within eight cycles, no spare grant to a slot owner in the two cycles
   before its slot, one grant per cycle) are proven by k-induction on its
   RTL in `make unit` (buffer chapter, section 6; e956bb4). With every
   descriptor at its 17-cycle bound the egress loop stays 5.2 cycles inside
   the wire time at its tightest (65 bytes; Egress Path chapter, section
   3.3). The short case worst_grant_backlog runs with the simulation-only plusarg
   `atw_worst_grant`, which withholds every spare grant and holds every
   answer to its bound, and loads all eight sink ports at line rate behind
   a backlog, first with 64 to 104-byte frames and then with 1,518-byte
   frames. On f2349e9 every one of its 2,640 descriptors came 17 cycles
   after eg_req and every grant gap was 8 cycles, with no late start at the
   MACs or the pins, no loss and TX_CUT 0. The wait for the first grant
   follows the slot phase, so a first word took its full 14 cycles after
   the descriptor on 333 frames and not on every frame. A sink port that
   strips two or more records sends short frames below the line rate of
   their stripped length.
9. **Counting gaps that remain.** PKTEND has the lowest priority on the
    bridge, so every command that the port answers itself (a bad marker or
    opcode, or 0xD while rst_core holds the command FIFO) delays a due
    commit by 14 cycles, and a host that keeps sending them back to back
    delays it without a bound of its own (bridge chapter, section 10). The
    short case bridge_bad_commands sends 150 of them from 2 us after the
    last report word, and the commit came 2,306 cycles after that word with
    92 commands read while it was due, within the derived bound of 2,328.
    Its earlier run of 120 during report traffic held the reports back for
    16.8 us without a drop. A frame whose SFD falls in
    the port hold after an RXC returns is counted in RX_OVERFLOW even when it
    is a runt or has a bad FCS, because the held MAC checks none of its bytes,
    and two SFDs fewer than four rx cycles apart, which only a line fault
    makes, may count once. The committed frames that a core_clk reset discards
    in the RX FIFOs (42 over the ten resets of reset_core_inflight) count in
    ING_RESET since c456c7e (Receive Path chapter, section 7.1), and a refused
    copy whose CONG_DROP pulse is formed at the edge of the reset keeps its
    count. On c456c7e the short suite passes with reset_core_inflight
    accounting for every committed frame, the receive bench's corecommit
    resets one core cycle after a commit that the core had not seen, and the
    buffer bench's reset_cong resets right after the edge that forms a
    refusal's pulse. No test forces a commit in the rx cycles after rst_core
    rises while write_ok is still high, which the count takes by construction.
10. **A register access after a reset is not taken in the first cycle.** The
    top-level reset cases keep a read queued when each reset ends. After a
    core_clk or bridge_clk reset it reaches the register bus 210.6 to
    220.0 ns later on a9ca88d (190.6 to 200.0 ns on c8646b9, before the
    bridge port took its resets through a synchronizer), because the command
    FIFOs must leave their joint reset and the port must read the command
    (Interface chapter, access after a domain reset).
11. **Checker allowances rest on estimates.** The top-level checker lets a
    frame go either way 10,240 to 10,320 ns after an RXC returns and places
    lost digest events within 500 ns before and 1,000 ns after a bridge
    reset; both margins come from the case timing. tel_eviction accepts
    either outcome where the sweep phase decides. The stage bench case burst
    feeds words faster than a port can deliver them and accepts the ring
    drops that section 13.3 of the telemetry chapter allows.
    tel_bridge_new_flows (DR-18) places its frames so that their digest
    events fall 186 ns or more inside each bridge reset on c78c9bc,
    and it reads the event times from the design. A pipeline change that
    moves an event near an edge makes the case fail until it is retimed.
    Since c8646b9 the checker applies a configuration write at its
    acknowledge inside the switch, and a frame whose SFD falls from 100 ns
    before to 150 ns after a change of its port's PORT_ENABLE bit may be
    taken or refused; with the acknowledge of tel_reset_rx's disabling
    write moved 5.8 us earlier in its capture the checker failed as it
    must. Since 7f165e9 a frame whose first byte comes from 4,000 ns before
    to 100 ns after the acknowledge of a write to SWITCH_ID, HOP_LIMIT,
    SINK_MASK or MAX_FRAME may take the old or the new value
    (`scripts/sim/atw_check.py`, CONFIG_BAND_NS), a band set in the checker
    and not derived in the specification. Since 80742e4 DEFAULT_CLASS has
    the same band, and a POSTCARD_PERIOD write takes effect at its
    acknowledge with a 2 us band at the pins. reset_pkt and reset_core poll FREE_CELLS for the end of the
    free-list rebuild (at least 1,024 free cells) rather than an empty
    buffer, which the frames of their first bursts can keep from happening.
    Both cases, and tel_reset_rx, failed on ad8ce8f before these changes,
    because the longer register access moved their polls and writes.
12. **The crossing check rests on names and structure.** `scripts/check_cdc.py`
    matches crossings by the names Yosys gives, so a changed name fails the
    check rather than passing it. It checks two-flop chains and reset
    synchronizers structurally, but for the dual-clock RAM and held-value
    rows only the names, not the read rule or the hold time, and Gray rows as
    two-flop chains without the coding. A reset synchronizer's output is
    taken to belong to its own clock, so an asynchronous assertion through it
    is not followed. The ordered buffer's reset synchronizer takes an OR of
    two bridge_clk resets, which can glitch if one releases as the other
    asserts, and the digest tables' ready synchronizer is reset by rst_core
    or rst_pkt; neither was analysed further.
13. **Egress link utilization** in the hop record and the digest input,
    which the requirements ask for after the first release, is not built.
14. **The equivalence of the area cuts rests on traces, except for the
    statistics block.** The buffer, digest and egress cuts were compared
    cycle by cycle with the revision before them on their unit benches'
    stimulus, not formally. The statistics block is proven equal to its
    previous design by induction, with the counter RAMs cut out and assumed
    to start equal (`runs/synth-stats.rst`). The TX FIFO, when it was first
    built from `atw_async_fifo`, was shown equal to the module it replaced
    with yosys `equiv_induct`, and the FIFO with FLUSH set to HOLD, which
    replaced atw_flush_fifo in every instance, was proven equal to it per
    configuration the same way (`runs/flush-fifo-merge.rst`). Both proofs
    were run by hand and are not kept as tests.
15. **The capture unit's bench counts moved with the registered free slot.**
    In c0e23cb three stage bench cases changed their counts of copies
    without a slot and refused events (for example 25 to 27 in period0),
    while a check that the new register equals the old select never fired.
    The likely cause, the testbench's $urandom calls being taken in another
    order by the rebuilt model, was not confirmed by a trace. The registered
    staging read of c78c9bc moved them again (period0 27 to 48 copies
    without a slot, burst 33 to 43, refuse 34 to 41), mostly because the
    bench's report builder now waits three cycles for a read as the real one
    does; the telemetry chapter's bounds were rewritten for it. The walk
    registers of 75fd421 moved burst from 43 to 45 copies without a slot.
    Taking a slot in the cycle it ends (66c7a20) moved period0 from 43 to 51
    copies without a slot and refuse from 24 to 34 refused events, although
    tel_rate_8k lost one copy fewer; the cause in the bench was not traced.
    The registered and retried take, the record store and the request that
    waits only for writes to its own slot (a44754a to faa5058) moved period0
    from 51 to 41 copies without a slot and refuse from 34 to 26 refused
    events, with burst at 49, again not traced.
16. **The receive slot bound has a margin of one frame.** 32 stamp and
    header slots cover at most 30 unfetched frames at line rate with the
    refusal limit at 31 (Receive Path chapter, section 5.1). The bound is
    computed from the inequality with a cap of S + 1 frames on every other
    port (`tests/unit/rx/slot_bound.py`), and without that cap it would be
    32. The worst concrete pattern the script finds leaves 28, and the
    bench reaches 27. Yosys maps every 36-bit FIFO memory to a DP16KD with
    bits 17:0 on DIA and DOA, and nextpnr routes those pins as named; its
    reversed order applies only to an instantiated PDPW16KD, of which the
    design has none. `scripts/check_ebr_halves.py` checks the order in the
    placed design and its configuration, and the netlist smoke test fails
    with the halves swapped (`runs/sim-netlist.rst`, section 7). Which half
    the silicon returns on DOA was not checked on a device.
17. **Review findings of the area revision** (`doc/design_review.rst`). The
    grant phase correction turned a count path longer than 2 ns, skew
    included, into a silent error of 2 ns per 2 ns of path (DR-27), and a
    grant count routed near its old 20 ns bound could read the previous
    grant's count (DR-28). Both have their fixes, unit cases and a release
    check (`scripts/check_count_paths.py`). DR-28 is closed on the eight
    routed seeds of runs 12, 13 and 16, where every grant count bit arrives
    within 2.69 ns of its 9.0 ns bound. DR-27 is closed on the seeds routed
    with the count scripts, on which every count bit arrives within 1.0 ns
    (known issue 3). DR-26 is closed on the crossing check
    of the same seeds. DR-29 is closed: the
    capture unit's ring bound now counts keys of up to five words and rests
    on a descriptor spacing of 51 cycles, which covers grants that are not
    held, with a simulation assertion for the rest. DR-30 is closed on a
    computed bound of 30 (the review gave 29), and DR-31 by the EBR ceiling
    of 207 checked at synthesis.
18. **Placement depends on one set/reset net per domain.** nextpnr places
    the flip-flops of one ECP5 logic tile only on one clock and one LSR
    net. With 15,747 core_clk flip-flops without a reset beside 17,861 on
    rst_core, the analytic placer's first legalization moved the flip-flops
    of the small groups from tile to tile and took from 23 minutes to more
    than 2.5 hours on the seeds of runs 16 to 20, and many seeds never
    placed. Since fdfea26 every core_clk and pkt_clk register takes its
    domain reset unless `flow/no_reset.txt` names it with a reason, and
    `scripts/check_resets.py` fails `make synth` on any other. The first
    iteration now takes 45 to 160 s and the whole placement 7 to 24 minutes
    on every seed of runs 21 to 23 (`runs/pnr-full-20.rst`). A new register
    without a reset in either domain fails synthesis until it gets one or a
    reason. `flow/pnr_seeds.py` still passes
    `--placer-heap-cell-placement-timeout 0`, because nextpnr forms the
    limit of legalization attempts per cell in a 32-bit int that wraps at
    this cell count.
19. **Late strips are corrected in the hop latency; a pushed record cannot
    be.** A sink port's strip can start after the lead while other ports
    read (up to 80 (w - 1) - 28 ns). Since 8406cb1 (merged in b5ca8c4) the
    TX MAC counts the tx cycles a frame waits past its lead (start_late),
    and a sink port holds each record until its frame's start and adds 8 ns
    per waited cycle to the hop latency (Egress Path chapter, section 3.5).
    The short case strip_late_reports runs `atw_worst_grant`: all 150 strips
    start 14 to 25 tx cycles late and report within -4.6 to +4.7 ns of their
    pins with the egress time exact, where on 931a8cd they were 107 to
    204 ns early (182 failures, `runs/strip-late-start.rst`). A pushed record
    is already on the wire, so a transit frame must start on its lead, which
    the lead guarantees, and the port reports any exception in simulation.
    Sink records now arrive with the start, which adds 10 cycles to a
    released report's slot hold at a sink port (the Flow Telemetry chapter,
    section 13.3, derives 254.8 cycles for a 16-word report against 234.8
    at a transit port, not measured). The change adds about 740 LUT4 and 490
    flip-flops (62,253 and 54,310 after synthesis on the branch). Out of
    context, atw_egress_path's tx_clk on seed 1 meets its 167 MHz aim by
    0.6 MHz (167.6 MHz). Seed 1 of the trial of 705397e routed it and met
    every clock, and the release run of b476090 does not contain it. Strips of four or
    more records at a port that reads alone were not simulated.
20. **Interface findings left open** (`doc/interface.rst`). export_stalled
    is left unconnected at the top, so the host cannot see the export
    timeout. In pll_b_unlock, commands posted during the FX3 restart were
    executed after the host had stopped waiting for them. A core_clk reset
    loses the report being written and the copies in the capture units
    without a count or a visible gap, since numbering restarts with the
    restart flag. A host that sends bad commands back to back holds off
    reports as well as the commit (known issue 9). The meetings of counter
    reads and clears with an increment, a timer Bloom rotation with an
    insert, a PPS_NEXT write with a PPS edge, an MDIO_CMD write while busy
    (ignored and answered 0x0), egress configuration writes during traffic
    (since 7f165e9), an insert rotation and a timer rotation of the Bloom
    filter on one event (digest bench case rotboth), a read and a clear of
    DIGEST_DROP in the cycle of a loss with its total held to the losses at
    the backlog input (meet_digest_drop), and writes in traffic of
    DEFAULT_CLASS, LEARN_ENABLE, FDB_AGE, the DRR quanta, RESERVE_CELLS and
    ALPHA_SHIFT (meet_config_queue) and of BLOOM_INTERVAL, FLOW_SWEEP and
    POSTCARD_PERIOD (meet_config_telemetry) have cases (80742e4).
    `scripts/sim/reg_latency.py --bounds` holds the bus latencies to the
    Register Map's bounds at the end of the short suite (fails with
    `tests/cases/latency/tight.bounds`). meet_counters repeats its reads and
    clears until they meet, and meet_registers places each PPS edge from the
    take of its write and checks every try's cycle. A POSTCARD_PERIOD write took effect only after the rest of the old
    period, because the capture units counted down from the period loaded at
    their last postcard, where the Flow Telemetry chapter, section 8,
    advances the counter modulo the new period (meet_postcard_period:
    REPORT_POSTCARD 12 against the model's 152). Since the merge e4d125e the
    sampler counts up modulo the period in force at each record and reduces
    a count left above a lowered period by a 16-cycle shift-and-subtract,
    meet_postcard_period passes (156 against 156) and the stage bench case
    periodwrite fails on the old sampler; the reduction relies on records of
    one port being at least 26 cycles apart, a figure from the
    specification's bounds, checked in simulation but not measured. Reordering of a flow across
    a DEFAULT_CLASS change with a queue built up, PHY_RESET in traffic and a
    value of BLOOM_INTERVAL, FLOW_SWEEP or FDB_AGE seen half changed in its
    bit-wise synchronizer (one early rotation or sweep at most) are not
    exercised.
    An edge between the writes of PPS_NEXT_LO and PPS_NEXT_HI advances the
    half written first, which the Interface document gives as a rule for the
    host and the Register Map does not mention.
21. **Floorplan observations.** On seed 1 of run 36 `flow/ebr_place.py`
    holds each port's RX FIFO EBRs 9 to 37 tiles from its RX_CTL pin, and
    the receive MACs' medians lie 7 to 21 columns from the edge, but those
    of ports 2, 3 and 6 lie 18 to 28 rows below their RX_CTL pins, and the
    receive ports still carry about 23 % of the half-perimeter wire
    (`scripts/wire_density.py` on seeds 2 and 7, `runs/pnr-full-36.rst`).
    The reset region figures of `doc/floorplan.rst` section 7 are those of
    the 99739d9 release run, since run 36 kept the resets on their globals:
    there the 60 copies took 48 logic tiles, 22 of them outside the box of
    their region, and the farthest load of a region was up to 50 tiles from
    its copy on seed 1 and 65 on seed 2, with no routed delay read. The
    floorplan report assigns cells to units by name, and 965 cells named
    after top-level nets (627 after phy_reset_n) count in the top-level
    row. The reset testbench leaves out each egress port's por_tx_near
    register, so the extra core cycle of the por_tx release is not
    simulated.
22. **The RTL since 705397e has one routed seed that meets timing and no
    full release run.** Run 36 (`runs/pnr-full-36.rst`) routed the RTL
    of c72fd21, which holds every change since the trial of 705397e: the
    PPS edge (b7db9e5), the synchronous port hold (417de42) and bridge
    reset (13921a9), the DRR quantum scaling (0712d7b), the four-word
    report builder (422365a), the flush FIFOs (477aa5b) and their HOLD mode
    (5167707), the register path's synchronous core reset (35aab25), the
    synchronous report builder (8b7c3d8), the reset-loss and statistics
    samples (0bf9b1b, e8b541e), the scheduler that passes over empty
    classes (cb09d98), the staging slot give-up (6d128c8, 384b400), the
    carry map (e10c5db), the second area cut (17ffec3) and the sampler and
    FIFO hold refactor (c72fd21). Its seed 1 meets every clock and the
    count path, crossing and I/O checks but the reset recovery (known
    issues 1 and 7). The netlist smoke test passes on its netlist and fails
    with the EBR halves swapped. The full-rate suite, coverage and the
    four-state run were not run on this RTL; they last ran on 35008f6 and
    70a3223. Out of context on c72fd21, 15 of 16 unit clocks meet their aim
    on both seeds; atw_tel_stage core_clk gives 126.3 MHz on seed 1 (135.9
    on seed 2) from a capture unit's ring write pointer across 60 columns
    into its ring-full test (`runs/ooc.rst`). In the full device the worst
    core_clk paths of run 36 lie in the report builder instead.
23. **Registers kept through a core reset rest on reasoned waivers where
    the check cannot decide.** `scripts/check_reset_keep.py` in `make
    synth` flags every register, distributed RAM or EBR write kept through
    an asynchronous reset whose inputs see, through logic alone, a
    flip-flop that the reset clears (Clock and Reset Plan, Assertion in a
    Running Clock). rst_core reaches its loads over a global net that
    nextpnr gives no delay (known issue 7), so the check takes it as
    asserting at any phase of core_clk. On c72fd21 it finds 355
    findings (354 on 4ef9d64), none of them a listed fault, and all are
    waived under 11 reasons (CI synthesis). The last four fault rows were mended: the report
    builder is cleared synchronously from a synchronized rst_core and
    commits one cycle after its last row (8b7c3d8), and the reset-loss
    counts and statistics events sample the cleared units through two
    flops that only por_core clears, stopped by each unit's copy of
    core_stopping (e8b541e, 0bf9b1b). The same fault was mended earlier in
    the receive port hold, the bridge_clk reset, the lookup, digest and TX
    FIFOs and the register path. A simulation cannot show the fault, so
    these rest on the check. Three waivers at the telemetry stage (its
    request register, staging read and give-up registers) rest on the
    reasoning that a capture-unit flop being cleared can only fall; the
    counts' mend rests on rst_core reaching the units within two cycles of
    the reset's start, which no routed run shows (known issue 7). The
    check follows logic paths only, so a free-running register that passes
    a mixed value on a cycle later is not found, and the rows match yosys's
    names, which change between runs of the same RTL (the give-up row names
    its source flops after nets of the capture unit and the egress port).
24. **The TX bench matches takes to frames by number, and one path of it
    is exercised once.** A core_clk reset at two phases failed the TX bench
    because a reset cleared a descriptor of port 0 before the rewrite unit
    took it, and the checker, which paired frames with takes by order, then
    compared each later frame of the port with the next frame's take. No
    frame was sent and counted lost. The testbench now logs the frame
    number with each descriptor and take, and the case passes
    (`runs/tx-core-reset.rst`, 11 of 11 as expected, 10 passed). Only the
    cycle-2000 run has a descriptor that is never taken, and the queue and
    take order checks were seen to fail only on edited copies of the log.
25. **No routed run bounds the HOLD FIFOs' hold levels against their
    pointers.** The top-level reset and Gray step checks are bound to
    `atw_async_fifo`, which now covers the lookup, digest and TX FIFOs
    with FLUSH set to HOLD (e30e278, ea731fa), and the self-test shows the
    reset check failing on `tests/cases/selftest/reset_check_hold.txt`. No
    routed run yet shows that each side's hold level reaches the far side
    within one read cycle of the pointer step it covers, on which the
    read-valid mask relies.
26. **The class share check allows a smaller quanta scale than the
    scheduler uses.** The top-level checker's drr_shares option allows the
    DRR bound with the quanta scaled by a common factor of up to 8, where
    the scheduler scales them by up to 1,024 (0712d7b), so it would reject
    correct shares under a quantum below 128 bytes. The cases that use it
    set quanta of 256 bytes and more.
27. **The scheduler's bounds rest on benches and one top-level case.** The
    DRR pointer now passes over empty classes and classes whose head entry
    is not in place in the same cycle, and class 3 is served once its head
    entry is in place (cb09d98). A decision then takes at most 7 visits and
    eg_desc_valid comes at most 12 cycles after eg_req, against the bound
    of 17 (Shared Buffer chapter, section 6). The buffer bench cases
    drr_alone and drr_timing, written from the specification, failed on
    c61192c (9 visits, a descriptor at 18 cycles) and pass, as does
    sched_bounds (at most 6 visits and 8 cycles). The short case
    worst_grant_classes loads all four classes behind long frames under
    atw_worst_grant and passes every check: every descriptor at its
    17-cycle hold, 544 pushed records on their lead, hop latency within
    5 ns, no loss, the class shares at port 0, and class 3 first at all 246
    decisions that a testbench log of the class queues lets the checker
    judge (the other 47 came too early after the head was needed). DR-32
    and DR-33 are closed. The review's 20-cycle case was not reproduced on
    the bench (18 was the worst found), and no planted scheduler fault is
    run at the top level; the class 3 check is shown failing only by its
    self-test. The log reads internal names and the scheduler's state value
    of atw_buf_port, which a change of that RTL must follow.
28. **Given-up and owed drops at a core reset.** The drop pulse is now
    cleared only at power-up, and owed drops pause while the builder is
    cleared and are counted after a core reset (8b7c3d8, DR-34 closed;
    flushcore, flushboth and coredrain pass with REPORT_DROP equal to the
    numbers not delivered). Reports given up in the stage in the two or
    three cycles between the assertion of rst_core and the synchronized
    clear are lost uncounted, and the numbering restarts after the reset,
    so no gap shows them; this rests on reasoning alone (known issue 23).
29. **The DIGEST_DROP meeting rests on pkt_clk resets for its increments.**
    Since the staging slot give-up no traffic loses a digest event, so
    meet_digest_drop now makes its losses with 32 rounds of a pkt_clk reset
    (CONTROL write of 2) with no frame in flight. Frames sent after the
    buffer's free list is rebuilt (24.6 us) and before the digest tables
    are clear (32.8 us) are delivered while their events are refused, so
    every frame and counter check of the case stays exact. On its clock
    seed a read and a clear each met a loss pulse in their visit cycle
    after 36 tries, and the case passes; it failed on the old stimulus and
    on a planted clear that discards the increment of its visit cycle
    (`runs/meet-digest-drop.rst` section 5). The case ran in Verilator
    only, and the testbench's own checks of a loop left open are shown
    failing only through the case reader, which refuses such input first.
30. **The netlist RAM model's behaviour rests on Yosys's map alone.**
    tel_formats failed on the gate netlist because the testbench's DP16KD
    model (`tb/atw_tb_dp16kd.v`) mishandled the synchronous read reset that
    Yosys gives the 512 x 36 telemetry metadata banks: it cleared only the
    upper half of the output, on the reset's rising edge, so the key
    fields of every keyed report read as zero. The model now clears the
    whole read output at the clock edge while the reset is high, as the
    Yosys map of that RAM mode assumes, and the netlist mode logs the
    top-level reset edges. tel_formats then passes on the netlist of
    7a9e2c8 with all 70 reports, 26 register responses and 13 counter
    values equal to the RTL's (`runs/netlist-tel-formats.rst` sections 5
    and 6). The read reset was taken from that Yosys file and not checked
    against the device's own documents, and the Icarus netlist run and
    `make netlist` were not repeated with the new model.
31. **The carry map is proven per shape, not for the whole netlist.**
    `flow/ccu2c_map.v` maps every adder and compare wider than four bits so
    that nextpnr adds no feed-in or feed-out CCU2C, and `flow/carry_ends.py`
    opens the unused chain ends, which cut packing by 3,349 TRELLIS_COMB on
    3e73c5c (`runs/area-cut.rst`). `tests/flow/test_carry_map.py` proves
    the map equal to the RTL by SAT for every compare and adder shape of 2
    to 12 bits after abc9 and fails on a swapped map. A first layout of the
    map lost the equal term of odd-width compares after abc9, found by
    those proofs. Wider chains follow the same construction but are not
    proven, and the netlist smoke test, which passes, sends only three
    frames. atw_lookup core_clk reached 129.1 MHz out of context on seed 1
    with the map on 3e73c5c, against 133, and 151.5 and 139.2 MHz on
    4ef9d64 (`runs/ooc.rst`).
32. **The MDIO model takes the switch's drive from its output enable.**
    In the two-state simulation a released MDIO reads high through the
    pull-up, exactly as a driven one does, so `tb/atw_tb_mdio.sv` counts
    the preamble and judges the bits that the switch sends by mdio_oe in
    RTL and by the MDIO pad's T input in a netlist, not by the pin. The
    pin's own value is judged only through the frames and read data that
    the model decodes. On the board the pull-up would also give the PHY a
    one at an edge where the switch leaves MDIO released, so a master that
    drives only 31 of the 32 preamble ones (planted fault M017) breaks
    clause 22 without a wrong bit on the wire. The model fails it.

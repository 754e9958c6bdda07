# Dasyure-EQ

Dasyure-EQ is the widely-linear RLS burst equalizer of the modem's GSM/EDGE receive path. It takes bursts of
2x-oversampled samples, derotates them by a quarter turn per symbol, trains a 16-element real RLS equalizer on the
midamble and on decisions over the data symbols, and sends 6-bit LLRs scaled by the inverse training-error power
to the channel decoder. It is one flat ASAP7 hard macro (`dasyure_eq`) with six SRAMs, clocked at 850 MHz, with
a 200 MHz register port. The block has one level, so its flat timing is the sign-off run itself.

<img src="runs/img/r08_layout.png" width="480" alt="Layout after the clock tree, run r08">

Layout after the clock tree, run r08: P SRAMs in the north corners, window SRAM pairs in the south corners, pins between them.

**Status: not signed off.** The RTL and its bench are complete at LANES = 8, and the placed design is within 5%
of the clock period (r06). After the clock tree and global route it meets setup at SS and hold at FF with no
overflow (r08). Detailed routing, GDS, the ECO stage, the hand-off views and the whole sign-off run are still to
come, so the RTL is not frozen yet.

## Targets and results

Figures come from the runs named, each with its RTL commit in [runs/](runs/index.rst); the bench figures are from commit 7051194.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| LLRs bit-exact with the model | every burst of every run | 12 of 12 bench runs pass | bench | met |
| Update latency | at most U = 88 cycles (8 lanes) | 88 | bench `workload` | met |
| Burst cycles | at most 142 U + 800 = 13,296 | 12,998 | bench `workload` | met |
| Line and branch coverage | at least 90% | passes in CI | `signoff --only coverage` | met |
| Mutants | signoff's bars | pass; of 4 survivors one is caught by a new test, one is open, two cannot reach a port | `signoff --only mutants`, [survivors](runs/mutant_survivors.rst) | met, one survivor open |
| Compute clock | 850 MHz at SS 0.63 V 100 C with OCV | WNS +8.7 ps, TNS 0 after clock tree and global route (placed: -45.1 ps) | r08, r06 | met at global route, not signed off |
| Placed cells | about 52,000 | 122,418 after global route, 115,053 synthesized | r08, r06 | estimate missed, see r02 |
| Outline | 2:1, long edge south, 54% utilization | 273.2 x 136.6 um die, 54.02% | r03 | met |
| Pins | south edge, neighbor order | all 258 in order | r03, `check_floorplan.py` | met |
| Scan | 12 balanced chains that shift | 876 to 877 flops each, all 12 shift in simulation | r03, r07 | met |
| SLVT share | at most 25% of cells | 0.7% placed, 0.9% after global route | r07, r08 | met so far, routed not measured |
| Clock-gated flops | at least 90% | 97.6% of flops (placed) | r07 | met so far, routed not measured |
| Idle power | at most 15% of full load | 8.4% at SS, 2.4% typical (placed, estimate) | r07 | routed not measured |
| Quarter-load power | at most 40% of full load | 31.0% at SS, 27.2% typical (placed, estimate) | r07 | routed not measured |
| Operand isolation | under 2% of discarded products toggle | 0.00% (RTL workload activity) | r07 | routed netlist not measured |
| Static IR drop | within 2% per rail | not run yet | | open |
| Hold at FF | no violation | +15.3 ps after global route | r08 | met at global route, not signed off |
| DRC, LVS, antennas | sign-off | not run yet | | open |

## Building and testing

The tools come with the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
Verilator 5.046, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/dasyure_eq.toml` signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the CI test: function checks (lock, design, bench, coverage, mutants), the model self-check, the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make model` | the reference model's self-check |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `final` | the flow stages; each starts from the previous stage's database and runs again only when its inputs' content changes |
| `make checks` | the project's own checks on the final database (scan shift, reset unknowns, power ratios, gating and SLVT share, operand isolation); `make checks-bad-inputs` shows each failing on a bad input |

`.ci/run` installs what is missing and runs `make ci`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/`, `tests/model/` | the bit-exact reference model and its self-check |
| `tb/` | the self-checking top-level bench and the SRAM simulation models |
| `constraints/` | the SDC for both modes |
| `flow/` | the flow configuration and its Tcl hooks, the pin order |
| `scripts/` | the flow's own checks and the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and their records |

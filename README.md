# Dasyure-EQ

Dasyure-EQ is the widely-linear RLS burst equalizer of the modem's GSM/EDGE receive path. It takes bursts of
2x-oversampled samples, derotates them by a quarter turn per symbol, trains a 16-element real RLS equalizer on the
midamble and on decisions over the data symbols, and sends 6-bit LLRs scaled by the inverse training-error power
to the channel decoder. It is one flat ASAP7 hard macro (`dasyure_eq`) with six SRAMs, clocked at 850 MHz, with
a 200 MHz register port. The block has one level, so its flat timing is the sign-off run itself.

<img src="runs/img/r20_units_final.png" width="480" alt="Final layout of release 1.0.1, run r20, cells coloured by unit">

Release 1.0.1's final database, run r20: P SRAMs in the north corners, window SRAM pairs in the south corners,
pins between them. Lanes green, gain and reduction yellow, the rest of the engine cyan, filter magenta, intake
red, burst control dark green, register port and registers purple.

**Status of release 1.0.1: signed off. `make signoff` from a clean checkout of commit f4e9378 (run r21) gave `SIGNOFF PASS dasyure_eq: 30 passed; not applicable: frozen, antenna, levels, faults`, `[[rebuilt]]` included, and every own check passed on the same build; the release run on that build at the same commit also passed.** Release 1.0.1 is commit f4e9378; its views were built by r20 and committed in 64ef3ea, and r21 rebuilt them byte for byte ([r21](runs/r21_release_1_0_1_signed_off.rst), [r20](runs/r20_release_1_0_1.rst)). Release
1.0.1 changes only the flow: a fixed buffer at every signal port, the register port's flops at their pins, and an
ECO clock round that leaves the port registers' branch alone unless its furthest register is more than 45 ps from
the mean, because one delay buffer taken out there routes the whole block again. The reason is at the block's
boundary: in release 1.0 the register port's inputs each drove a hold buffer that the repair placed 15 to 17 um
from the pin, so a route that differed by a few microns moved the ports' Liberty entries beyond `[[rebuilt]]`'s
tolerance. The comparison of two routes that differ (`make route-repeat`, run r22) shows that the boundary does not
make the views independent of the route: a second route of r21's global route moved the `clk` insertion by up to
10.5 ps and other port entries with it, far beyond `[[rebuilt]]`'s tolerance, and its ECO took the other branch
([r22](runs/r22_route_repeat.rst)); a rebuild passes `[[rebuilt]]` only where its route repeats. Release 1.0 below
stays as it was signed off.

**Release 1.1 (the carried-state guard) exists so far as a specification, a model and RTL, testbench and
sign-off configuration patches under `eco/`, which CI checks on a patched copy (`make ci-eco-function`).** Its
trip counts take the register port's fields only behind the configuration gate, and `make eco-crossings` runs
sign-off's crossings check on the patched copy's floorplan netlist ([crossings of release
1.1](runs/release_1_1_crossings.rst)). Its layout ECO (`make guard`) derives the edit from the two synthesized
netlists (562 cells added with the current patch) and places it; the scripts were tried up to placement at commit
ecd2f2d with an earlier patch of 519 cells, and the edit has not yet been routed or signed off.

**Status of release 1.0: signed off. `make signoff` from a clean checkout of commit 3b4a434 (run r18) gave `SIGNOFF PASS
dasyure_eq: 29 passed; not applicable: frozen, antenna, levels, faults, record` with `signoff/pending` empty, and
every own check passed on the same build; the release run on that build at commit 4dc83f1 also passed.** The flow
now runs its tools with address-space randomization off (`setarch -R`). r18's databases equal r17's byte for byte
from synthesis to the clock tree and from the detailed route on (the global route's differ in a few bytes), so the
committed views passed `[[rebuilt]]` unchanged. Release 1.0 is commit 48e9beb, built by r17; besides docs and run
records, 3b4a434 changes only the way the Makefile starts the tools, and r18 built the same views from it. The RTL
is frozen (commit 7051194, die 274.86 x 137.43 um, 37,774 um2 at 54% utilization). Records:
[r18](runs/r18_repeatable_signoff.rst), [r17](runs/r17_release_1_0.rst).

## Targets and results

Figures come from the runs named, each with its commit in [runs/](runs/index.rst). r21 is `make signoff` from a
clean checkout of f4e9378 (release 1.0.1, RTL 7051194); every figure of its sign-off report equals r20's, the build
whose views release 1.0.1 commits. Release 1.0's figures (r18, commit 3b4a434) stay in its run record.

| Target | Specification | Measured | Run (commit) | State |
|---|---|---|---|---|
| LLRs bit-exact with the model | every burst of every run | 12 of 12 bench runs pass, on RTL and on both netlists | r21 bench and gatesim (f4e9378) | met |
| Update latency | at most U = 88 cycles (8 lanes) | 88 | r21 bench `workload` (f4e9378) | met |
| Burst cycles | at most 142 U + 800 = 13,296 | 12,998 | r21 bench `workload` (f4e9378) | met |
| Line and branch coverage | at least 90% | 99.2% lines, 97.9% branches | r21 (f4e9378), and CI | met |
| Mutants | signoff's bars | 96.7% and 95.0% caught; 2 survivors cannot reach a port | r21 (f4e9378), [survivors](runs/mutant_survivors.rst) | met |
| Compute clock | 850 MHz at SS 0.63 V 100 C with OCV | setup WNS +18.5 ps, TNS 0 (release 1.0: +17.1 ps) | r21 (f4e9378) | met |
| Hold | no violation at any corner | +12.4 ps at FF (release 1.0: +10.7 ps) | r21 (f4e9378) | met |
| Port skew | port registers within 5% of the period of the mean | 42.8 ps at SS, 49.7 ps at TT, 54.4 ps at FF, against 58.8 (release 1.0: 19.3 and 22.7 ps) | r21 (f4e9378) | met, FF with 4.4 ps to spare |
| Clock pin slew | at most 60 ps at typical | 51.4 ps (release 1.0: 44.3 ps) | r21 (f4e9378) | met |
| Slew | Liberty limits | worst 0.266 ns at SS against 0.32 | r21 (f4e9378) | met |
| Placed cells | about 52,000 | 122,504 placed as sign-off counts them, 115,047 synthesized | r21 (f4e9378) | estimate missed, see r02 and [area by unit](runs/area_by_unit.rst) |
| Outline | 2:1, long edge south, 54% utilization, die at most 37,800 um2 | 274.86 x 137.43 um, 37,774 um2, 54.05% | r21 (f4e9378) | met |
| Pins | south edge, neighbor order | all 258 in order | r21 own checks (f4e9378) | met |
| Scan | 12 balanced chains that shift | 899 to 900 flops each, all 12 shift | r21 own checks (f4e9378) | met |
| SLVT share | at most 25% of cells | 0.56% (release 1.0: 0.72%) | r21 own checks (f4e9378) | met |
| Clock-gated flops | at least 90% | 97.69% | r21 own checks (f4e9378) | met |
| Idle power | at most 15% of full load | 10.80% at SS, 5.62% typical (routed, SPEF) | r21 own checks (f4e9378) | met |
| Quarter-load power | at most 40% of full load | 32.60% at SS, 29.30% typical (routed, SPEF) | r21 own checks (f4e9378) | met |
| Operand isolation | under 2% of discarded products toggle | 0.00% on RTL and routed netlist | r21 own checks (f4e9378) | met |
| Static IR drop | within 2% per rail | VDD 0.68%, VSS 1.10% at the integration notes' bumps; VDD 1.19%, VSS 0.85% with the phases swapped (release 1.0: VSS 1.88%) | r21 (f4e9378) | met |
| Routing, LVS, antennas | sign-off | 0 router violations, LVS pass, no antenna rules in the kit | r21 (f4e9378) | met |
| DRC | no class beyond a stock block's | none on the 79 of 392 windows that the deck checks | r21 (f4e9378) | met |

Power and IR figures rest on typical-only SRAM models and the specification's SRAM power, so they are
estimates.

## Exit criteria

| Criterion of the specification | Evidence | State |
|---|---|---|
| Sign-off passes on the flat block | r21: `make signoff` from a clean checkout of f4e9378 gives `SIGNOFF PASS` with an empty pending list, `[[rebuilt]]` included; the release run on the same build at the same commit passes too | met |
| Power ratios, gating share and isolation on the routed netlist with the bench's full-load and 25% activity | r21 own checks on the ECO's routed database with its extracted SPEF and the bench's workload, quarter and idle activity: 10.80% and 32.60% at SS, 97.69% gated, 0.00% isolation toggles | met |
| LLRs bit-exact on every burst, burst cycles within the bound | r21 bench and gate-level runs, 12,998 cycles against 13,296 | met |
| Placed pins in the written order | r21 own checks: all 258 pins on the south edge in the order of `flow/pin_order.txt`; CI checks the placed design on every landing | met |

## Open points

- Release 1.0's views do not repeat on every machine. `make signoff` from a clean checkout of 0492613 on
  another machine of the same kind, under `setarch -R`, reached the same global route as r18, but its detailed
  route differed from the first pass on (37,847 violations after it against r18's 37,858), and `[[rebuilt]]`
  failed on 39 SS and 19 FF Liberty entries, all at register port inputs whose hold buffers sat 15 to 17 um from
  their pins. Release 1.0.1 puts a fixed buffer at every port so that the views no longer follow such small route
  differences. Its three builds so far, r19, r20 and r21 on two machines at 8 threads, routed alike pass for pass (37,355
  violations after the first, 662,173 um at the end), and r21 rebuilt r20's views byte for byte; that is all the
  repeatability claimed. A route at 6 threads
  ended its first pass with the 8-thread count, so the thread count does not make two routes differ.
- **Miss: the views follow the detailed route.** r22 (`make route-repeat`: r21's global route routed again with
  the router's net order seeded, 8 threads) ended with no violation at 662,895 um (r21: 662,173 um), and the views
  written from it differ from the committed ones beyond `[[rebuilt]]`'s 1% or 0.5 ps, up to 27 times the
  allowance: the `clk` insertion by up to 10.5 ps at SS (2.1%) and 10.3 ps at FF, the sample inputs' constraints
  by up to 6.1 ps, the register port's by up to 2.0 ps, the output pins' capacitance by up to 0.033 of 0.12 fF.
  Four in five clock nets differ in capacitance by more than 1% between the routes. The aim of a tenth of the
  tolerance is not met and cannot be by the port boundary alone; `[[rebuilt]]` on a rebuild holds only where the
  route repeats. Whether the route's non-repeat across machines comes from the machine or from the run's
  surroundings (checkout path, environment) is not known; a first pass from another checkout path was not run.
- **Miss: the ECO's clock-round choice falls either way.** On r22's route the port registers' furthest clock
  arrival read 48.0 ps from the mean (r21: 43.9 ps) against the 45 ps threshold, so the ECO took a delay buffer
  out (a step of 13.6 ps) and routed the whole block again. The choice must move before the route, onto the clock
  tree's database, with the branch short enough to stay well inside the limit at every corner; that flow change
  makes a new release and is not made. After that second route (no violation, setup +10.2 ps, hold +6.4 ps),
  `make route-repeat` ended with `[[rebuilt]]` failing on 525 SS and 515 FF entries, the `clk` insertion 20.9 ps
  lower at SS.
- The ECO's clock round judges the port registers by their latest arrival over the corners, the slow one. In r20
  it measured 43.9 ps and left the branch alone, while sign-off measured 42.8 ps at SS but 54.4 ps at FF against
  the 58.8 ps limit. A rebuild whose routed SS figure passes 45 ps takes a delay buffer out and routes the whole
  block again (about 2 h at 8 threads on a 2.6 GHz machine).
- CI runs the flow through global placement beside the function checks. Local runs of `.ci/run` on a 2.6 GHz
  machine took 976 s at ce8d6f6 beside r20's detailed route and 1,274 s at 354a922 beside a release run, over
  the 20-minute aim; on the 2.0 GHz machines of an earlier session the flow
  alone took about 30 minutes, so CI misses its 20-minute aim there.
- VSS static drop is 1.10% at the integration notes' bump phase and VDD 1.19% at the swapped phase in release
  1.0.1 (r20); release 1.0 had 1.88% on VSS.
- The Liberty views carry no derates: the top must derate the instance and keep the margins that the
  integration notes give at the ports.
- Power and IR figures rest on the SRAMs' typical-only views and the specification's SRAM power, so they are
  estimates.
- The DRC deck runs on 79 of the die's 392 windows.
- The crossings check sees a register that reads the register port's fields only if it is missing from the
  `qualified` entry's endpoint list. The entry's `gated_by` gates do not bound its endpoints: with release 1.1's
  earlier trip counts added to that list, the check passed although they sat behind another gate
  ([crossings of release 1.1](runs/release_1_1_crossings.rst)). Whether a gate enable or mux select that reads the
  fields is free of hazards is checked by no tool, so such logic must stay behind the access gates by design.
- Carried state above about 20 dB SNR can lose positive definiteness of P (specification, "Carried state at high
  SNR"); software should set carry only below about 20 dB. Release 1.1's guard removes this limit once it is
  built and signed off.

## Building and testing

The tools come with the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
Verilator 5.046, Icarus Verilog, KLayout, `setarch` (util-linux), and the `signoff` command, which is the
project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/dasyure_eq.toml` signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the CI test: function checks (lock, design, bench, coverage, mutants), the model self-check, the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make model` | the reference model's self-check |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `final` | the flow stages to GDS; each starts from the previous stage's database and runs again only when its inputs' content changes |
| `make eco` | the ECO stage on the routed database, in a flow variant of its own: clock arrivals (only past 45 ps of port skew) and clock pin slew first, then slew, setup and hold with 3 ps margins on extracted parasitics of every corner. A round that changes nothing hands on its input; one that changes something routes the whole block again (about 1.5 h), since the router with every old wire kept outgrew the machine's memory (r14) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, SS and FF Liberty with the outline area, scan netlist, SPEF, SDC, pin order, scan chain description and area by unit; `make power-table` and `make views-accuracy` add the power and IR table and the models' accuracy against the flat block |
| `make checks` | the project's own checks on the final database (floorplan and pins, scan shift, reset unknowns, power ratios, gating and SLVT share, operand isolation); `make checks-bad-inputs` shows each failing on a bad input |
| `make signoff` | everything from a clean checkout: the flow, the ECO, the views, `signoff run signoff/dasyure_eq.toml` in every mode at every corner (which also compares the committed views in `views/` with the new ones), `make checks`, the power table and the models' accuracy, all on the ECO's database. On 8 threads (r21, alone until its sign-off command ended): 5 h 14 min in all; flow 3 h 9 min with a detailed route of 2 h 11 min and 37.5 GB, ECO 21 min, views 7 min, sign-off command 35 min, swapped-phase power and IR, own checks, power table and accuracy 1 h 2 min. r18 (release 1.0) took 4 h 10 min with a detailed route of 1 h 42 min |
| `make route-repeat` | the build's global route routed again with another router seed (`REPEAT_SEED`, 8 threads) in `build/route_repeat`, through the ECO to views, the largest Liberty difference against the build's views and sign-off's `[[rebuilt]]` verdict on the repeat; it needs the machine's memory to itself during its detailed route |
| `make eco-crossings` | release 1.1's patched copy synthesized and floorplanned in `build/eco/flow`, and sign-off's crossings check on that netlist with the patched configuration (about 15 min) |
| `signoff run signoff/dasyure_eq.toml --release --out build/signoff_release` | the release run on a finished build: every check and the release bars (43 min at `-j 6` beside the end of `make signoff` in r21, at commit f4e9378) |

`.ci/run` installs what is missing and runs `make ci`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `model/`, `tests/model/` | the bit-exact reference model and its self-check |
| `tb/` | the self-checking top-level bench and the SRAM simulation models |
| `constraints/` | the SDC for both modes, and the shift mode's own exception |
| `flow/` | the flow configuration, its Tcl hooks, the ECO rounds, the view scripts and the pin order |
| `scripts/` | the flow's own checks, the project's own sign-off scripts, the hand-off reports and the comparison of two builds (`scripts/repeat`) |
| `views/` | the release's LEF, Liberty, pin order and scan chain description, generated by `make views` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and their records |

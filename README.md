# Mistley-DBF

Mistley-DBF is the frequency-domain subarray combiner of a Ku-band LEO terminal receiver.
It takes four subarray streams of 12-bit I and Q at 280 MS/s, transforms each in 128-point
overlap-save frames, weights every bin, sums the four spectra and transforms the sum back
into one beam. The weights adapt to a constant-modulus error, and a slow outer loop moves
each subarray's learned delay to the front end. The block is built in ASAP7 at 1.12 GHz as a
top level, `dbf_top`, with four instances of one hardened partition, `dbf_subarray`.

![routed top](runs/pictures/dbf_top_route.png)

**Status: not signed off.** The RTL was repaired for four defects found after layout (a
second frame start one cycle after the first after a reset, a two-tap initial weight set for
INIT_GAIN 0x8000, an AXI4-Lite write or read taken at a control reset that the master had
withdrawn, and a step that a load had dropped coming back after a loss of lock). Each has a
test in the unit benches that fails on the RTL before the repair. The constraints scale the
fake SRAMs' typical view to SS and FF by the kit's own flip-flop ratios (specification, SRAM
timing), so every figure on an SRAM path is an estimate. Both levels were laid out again
for these changes in `make signoff`'s fourth to sixth starts (runs/make-signoff.rst).

In that run the partition was laid out with a tie cell for every tie load and repaired once
more after routing on its own extraction (`flow/subarray/route_repair.tcl`). Its sign-off
run failed only on the three pending rows under which nothing failed any more (slew, setup
and record): setup +10.3 ps at SS and hold +12.4 ps (estimates, SRAM corner-scaled), no pin
over the slew limit, and every figure within 2% of the record. With those rows removed, its sign-off says SIGNOFF
PASS, 28 checks passed. The route repair found that the flow read setup into every
SRAM input without the clock's 25 ps of uncertainty, because the hold margin that the flow
sets on the SRAM clock pins replaces the clock's uncertainty for both checks. The route
repairs and ECOs now set both figures; the clock tree stage still sets the hold figure alone
(noted in the specification, Clock trees), which the partition's route repair makes good.

The partition's ECO on that partition says SIGNOFF PASS, 29 checks passed (setup +9.9 ps,
hold +7.3 ps at 10 ps of hold uncertainty, estimates; 0 pins over 80 ps; 37 cells added or
resized, 0.07% of instances). The top, built on the final partition views, was route-repaired
again in the sixth start with edge guards against the router's last violations at a
partition's edge, detours that weigh their nets' setup slack, hold to a 10 ps margin and,
after routing, threshold swaps on the paths under 5 ps (23 cells to SLVT, no wire changed).
Its sign-off failed only on four pending rows under which nothing failed any more
(structure, slack, routing, record), since removed: setup +5.7 ps at SS and hold +4.5 ps at
FF (estimates, SRAM corner-scaled), 0 router violations, 0 pins over the slew limit, power
292.5 mW. The drc item stays open on its tool row (M4.W.3 markers inside the partitions
only, where signoff draws no SRAM pins), so the top is not signed off. A run of structure,
slack and record without the rows passed them. Our own SLVT, hold-buffer, channel,
utilization and IR-sum checks and flat timing (setup +3.0 ps at SS, hold +4.5 ps at FF, both
modes) and clock-net slew (worst 73.1 ps at SS) pass on this top; the scan shift and clock
skew have not run on it. The top's ECO on it stalled in detailed routing at 276
violations in the north channel and was stopped, so the ECO top has no database yet.

The top was then rebuilt from an empty folder for its electrical item, which a clean `make
signoff` of `d600878` on two other machines had failed with one pin over the slew limit at
SS in both modes (`u_sa3/cfg_init_gain[13]` at 137.2 ps against 120 ps). The route repair
now ends with up to three rounds of slew repair on its own extraction, and the threshold
swaps may not add a pin over the limit (specification, Floorplan, Top). On the rebuilt top,
setup repair had again left one bit of that bus (`u_sa3/cfg_init_gain[0]`) on a `BUFx3`
over 105 um, which read 138.5 ps after routing. The first round sized its driver, and the
top's sign-off passes the electrical item with no pin over the limit (worst 102.6 ps at
SS). The same run failed on hold at FF (-0.3 ps on one endpoint) and on clock-pin slew at
TT (75.0 ps against 60 ps on 2 pins, port registers that the route repair had moved onto a
trunk net of the clock tree), which stand in `signoff/pending`. Run again after the
partition's own sign-off (SIGNOFF PASS, setup +10.5 ps, hold +12.0 ps), the top's sign-off
says SIGNOFF OPEN, open on drc (the tool row), slack and clocks, with power 292.5 mW
(runs/routed-slew.rst).

The picture above is the routed top of the sixth start. The figures of the second start,
on the RTL before the repairs and with the SRAMs derated 10% at every corner, stand in the
table below where no new figure exists yet, and are marked so. In that run the partition
and its ECO said SIGNOFF PASS, and the top failed on setup to `scan_out[8]` (-49.2 ps), two
router violations at `u_sa1`'s north-east corner, and levels and record; its ECO wrote no
database. `make views-top` writes the top's own abstract, Liberty and constraints for the
chip (doc/integration.rst). Open items are listed in `signoff/pending`. No ECO script or
patch was made for the repairs, since both levels are laid out anew.

**RTL freeze.** The RTL (`rtl/`, `macros/`) was frozen at `afab2ff` and changed since only
for the four defects above (`4fda69a`, `8edb8e7`). Later RTL changes need a reason from a
report, a review or a failing test, stated in the commit.

## Targets and results

| target | required | measured | run |
| --- | --- | --- | --- |
| output block period (`bench_block_cycles`) | at most 256 cycles | 256 | `signoff run signoff/dbf_top.toml --only bench` |
| bench on the RTL, against the reference model | every run passes | 16 of 16 items pass, every beam beat bit-exact, on the repaired RTL | same |
| mutants caught at the top (all modules, control logic) | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 on the repaired RTL | `make ci` |
| mutants caught in the partition | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 on the repaired RTL | `make ci` |
| coverage of the partition's RTL (lines, branches) | 90% | 98.9%, 97.8% on the repaired RTL | `make ci` |
| weights of a window in use by | F(n+7) | F(n+6) | specification schedule; `python3 model/schedule.py` |
| loop convergence at MU_SHIFT 8 | converges | CMA cost 14 dB down by block 480 | `python3 model/convergence.py` |
| partition cells | about 22,000 (66,000 at most synthesized) | 48,901 synthesized | runs/make-signoff.rst, fourth start |
| top cells (own logic) | about 18,000 (54,000 at most) | 42,729 synthesized | runs/top-outline.rst |
| routed partition, setup at SS, hold at FF | 0 ps or better | fourth start with its route repair, SRAM corner-scaled (estimate): setup +10.3 ps, hold +12.4 ps, cell area 7,252 um2; sign-off failed only on three pending rows under which nothing failed, since removed SIGNOFF PASS on the run after. Before the route repair: setup -2.6 ps (2 SRAM inputs), hold +8.8 ps | runs/make-signoff.rst |
| ECO partition (80 ps slew, 10 ps hold uncertainty) | 0 ps or better, 0 pins over, at most 4% of instances touched | fifth start, on the route-repaired partition, SRAM corner-scaled (estimate): setup +9.9 ps, hold +7.3 ps, 0 pins over 80 ps, 0.07% touched; SIGNOFF PASS | runs/make-signoff.rst, fifth start |
| ECO top (80 ps slew, 10 ps hold uncertainty) | 0 ps or better, 0 pins over, at most 4% of instances touched | sixth trial: setup +2.1 ps, hold +4.2 ps, 7 pins over 80 ps (5 of them on side-channel nets), 0.93% touched, 1 router violation; in make signoff's second run: setup -17.6 ps, 30 pins over 80 ps, 1.02% touched, no database written; not signed off | runs/eco-top.rst, runs/make-signoff.rst |
| routed top, setup at SS, hold at FF | 0 ps or better | before the repairs, SRAMs derated 10%: setup +9.4 ps, hold +4.5 ps; flat timing setup +8.6 ps, hold -8.6 ps at FF in shift since the ready input lost the beam load | runs/top-route-repair.rst, runs/eco-top.rst |
| top from a clean checkout (`make signoff`), setup at SS, hold at FF | 0 ps or better, routing clean | top rebuilt from an empty folder with the slew rounds, SRAM corner-scaled (estimate): setup +9.3 ps, hold -0.3 ps (1 endpoint), 0 router violations; SIGNOFF OPEN on drc, slack and clocks (`signoff/pending`); flat timing and our own checks not run (runs/routed-slew.rst). Sixth start, the fifth start's routed top route-repaired again, SRAM corner-scaled (estimate): setup +5.7 ps, hold +4.5 ps, 0 router violations; sign-off open only on the drc tool row; flat timing setup +3.0 ps, hold +4.5 ps at FF. Fifth start, SRAM corner-scaled (estimate): setup -14.1 ps (to `stream_enable[1]`), hold -0.3 ps, 2 router violations, 1 buffer with no pin connected; SIGNOFF FAIL; own checks and flat timing not run. Third start: global route +0.26 ps, 0 overflow, detailed routing unfinished. Second start, before the repairs, SRAMs derated 10%: setup -49.2 ps (to `scan_out[8]`), hold +3.6 ps, 2 router violations; flat timing setup -73.0 ps, hold +3.0 ps at FF; SIGNOFF FAIL | runs/make-signoff.rst |
| partition registers against the RTL | every register proved | 4,622 of 4,622 | runs/partition-outline.rst |
| max transition | 120 ps | partition, fourth start: 0 pins over; top rebuilt with the route repair's slew rounds: 0 pins over, worst 102.6 ps at SS (`u_sa3/cfg_mu_shift[0]`); before them, the top of a clean make signoff of `d600878` on two other machines: 1 pin over at SS, `u_sa3/cfg_init_gain[13]` at 137.2 ps (both modes) | runs/make-signoff.rst, runs/top-route-repair.rst, runs/routed-slew.rst |
| clock-net slew (own check, every corner) | 80 ps | partition: passes, worst 64.2 ps; top (sixth start): passes, worst 73.1 ps at SS | `make check-clock-slew` |
| clock-pin slew at TT (signoff) | 60 ps | partition 21.7 ps; top, sixth start: passes; top rebuilt with the slew rounds: 75.0 ps on 2 pins (`signoff/pending`) | runs/partition-outline.rst, runs/top-route-repair.rst, runs/routed-slew.rst |
| static IR drop | 0.5% in the partition, 1.5% at the top, 2% summed | partition 0.25% VDD, 0.31% VSS; top 0.80%, 0.80%; summed 1.05%, 1.11% | runs/partition-outline.rst, runs/top-route-repair.rst, `make check-ir` |
| partition utilization | 56% | 56.5% routed | runs/partition-outline.rst |
| SLVT share | at most 28% | partition 6.1%; top 1.3% | `make check-slvt` |
| hold buffers | under 8% of cell area | partition 2.98%; top 3.38% | `make check-hold-buffers` |
| DRC, LVS | clean | partition clean; top, fifth start: LVS clean, 2 router violations at `u_sa2`'s west edge, drc fails only M4.W.3 inside the partitions (signoff does not draw their SRAMs' pins; listed in `signoff/pending`) | runs/make-signoff.rst, runs/partition-outline.rst |
| scan shift through every chain at 100 MHz | every bit | 11 of 11 top chains, 8 of them through the partitions, on the repaired top and on the top of make signoff's second run | `make scan-top`, runs/top-route-repair.rst, runs/make-signoff.rst |
| early constraint checks | pass | both levels pass (`signoff run --early`) | `make ci` |

Rows that give no third- or fourth-start figure come from runs before the RTL repairs, with
the SRAMs derated 10% at every corner; they describe layouts that the current RTL and constraints no
longer build. Every timing figure on an SRAM path rests on a scaled typical view and is an
estimate.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (plan, formats, schedule, floorplan and clocking), interface, design review, own sign-off checks, integration notes for the chip |
| `rtl/` | SystemVerilog, one module per file, memories and cells behind wrappers |
| `macros/` | our own behavioural models of the fake SRAM macros and the clock-gate cell |
| `model/` | bit-exact reference model, case generator, loop study, schedule check |
| `tb/` | the top-level testbench |
| `tests/` | generated cases (`tests/cases`) and unit benches |
| `flow/` | ORFS configurations, Tcl hooks, constraints by level and mode, our own sign-off scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs, run records, pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, GNU make and Python 3 with NumPy. `.ci/run` checks for them and installs the Debian
packages among them if they are missing.

## Test command

    make ci

This runs the model and schedule checks and the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` for both levels, the partition through global placement,
legalized without repair, with the flow checks (timing-driven placement, repair and SLVT
recovery are left out, since the checks do not depend on them), `signoff run --early` on both levels, and the floorplan check. `make
signoff` (outside CI) is the full build and sign-off. It ends with our own checks of the
targets that `signoff` does not measure, which are described in Own sign-off checks
(`doc/`), and `make check-bad-inputs` shows each of them failing on a bad input.

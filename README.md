# Mistley-DBF

Mistley-DBF is the frequency-domain subarray combiner of a Ku-band LEO terminal receiver.
It takes four subarray streams of 12-bit I and Q at 280 MS/s, transforms each in 128-point
overlap-save frames, weights every bin, sums the four spectra and transforms the sum back
into one beam. The weights adapt to a constant-modulus error, and a slow outer loop moves
each subarray's learned delay to the front end. The block is built in ASAP7 at 1.12 GHz as a
top level, `dbf_top`, with four instances of one hardened partition, `dbf_subarray`.

![routed top](runs/pictures/dbf_top_route.png)

**Status: not signed off.** `make signoff` has now run from a clean checkout through both
levels, their sign-off, our own checks and the ECO steps (its second start, on 14 threads,
runs/make-signoff.rst; pictured above). In that run the partition says SIGNOFF PASS (setup
+8.3 ps, hold +3.0 ps) and so does its ECO revision (0.29% of instances touched, setup
+3.4 ps, hold +5.2 ps at 10 ps of uncertainty, no pin over 80 ps). The top built to GDS, and
its signoff run passes 25 checks, among them electrical, clocks, equivalence, LVS, IR drop,
the gate-level runs and coverage, but fails four. Setup misses by 49.2 ps at SS on the path
to `scan_out[8]`, because the pin placer had put that pin at the south end of the west
edge. Two router violations lie in the strip that the partition's abstract leaves open
inside `u_sa1`'s east edge. levels and record fail because make merged the partition's GDS
again after its signoff run had judged it. drc fails only on M4 plates inside the
partitions, which signoff does not cover with the SRAMs' pins there, a fault of the command.
Each of the four has a change in the flow since: the scan pins stay beside the north
channel, the partitions' strips are closed to the top's routing on M1 to M6, the GDS is
merged only from a newer database, and the route repair reads the constraints again once
the clock arrivals have moved. A top built with the first two reached global routing with
no overflow and +0.5 ps; in its detailed routing, unfinished at the time of writing, the
violations still gather at that corner of `u_sa1`, now at its outline. Our own checks on the second run's top
pass but flat timing, on the same path (-73.0 ps), and the scan shift passes through all 11
chains. The top's ECO in that run reached 0 router violations but broke its
own setup rule on the same `scan_out[8]` path (-17.6 ps) and left 30 pins over 80 ps, so it
wrote no database and its signoff run and checks could not run. Its best trial so far, the
sixth (runs/eco-top.rst), meets the ECO's own rules (setup +2.1 ps at SS, hold +4.2 ps at
FF at 10 ps of uncertainty, 0.93% of instances touched) but leaves 7 pins over 80 ps and 1
router violation at `u_sa1`'s edge. The ECO revision of the top is therefore not signed off.
The top recorded before (runs/top-route-repair.rst) passes every signoff check but drc,
with setup +9.4 ps and hold +4.5 ps. `make views-top` writes the top's own abstract,
Liberty and constraints for the chip (doc/integration.rst). Open items are listed in
`signoff/pending`.

**RTL freeze.** The RTL (`rtl/`, `macros/`) is frozen at commit `afab2ff`, the last one
that changed it. Later RTL changes need a reason from a report, a review or a failing
test, stated in the commit.

## Targets and results

| target | required | measured | run |
| --- | --- | --- | --- |
| output block period (`bench_block_cycles`) | at most 256 cycles | 256 | `signoff run signoff/dbf_top.toml --only bench` |
| bench on the RTL, against the reference model | every run passes | 12 of 12 runs pass, every beam beat bit-exact | same |
| mutants caught at the top (all modules, control logic) | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `make ci` |
| mutants caught in the partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `make ci`, runs/partition-outline.rst |
| coverage of the partition's RTL (lines, branches) | 90% | 98.9%, 98.0% | `make ci`, runs/partition-outline.rst |
| weights of a window in use by | F(n+7) | F(n+6) | specification schedule; `python3 model/schedule.py` |
| loop convergence at MU_SHIFT 8 | converges | CMA cost 14 dB down by block 480 | `python3 model/convergence.py` |
| partition cells | about 22,000 (66,000 at most synthesized) | 48,978 synthesized | runs/partition-outline.rst |
| top cells (own logic) | about 18,000 (54,000 at most) | 42,729 synthesized | runs/top-outline.rst |
| routed partition, setup at SS, hold at FF | 0 ps or better | +8.6 ps, +2.7 ps; SIGNOFF PASS | runs/partition-outline.rst |
| ECO partition (80 ps slew, 10 ps hold uncertainty) | 0 ps or better, 0 pins over, at most 4% of instances touched | setup +3.8 ps, hold +4.6 ps, 0 pins over 80 ps, 0.28% touched; SIGNOFF PASS | runs/eco-subarray.rst |
| ECO top (80 ps slew, 10 ps hold uncertainty) | 0 ps or better, 0 pins over, at most 4% of instances touched | sixth trial: setup +2.1 ps, hold +4.2 ps, 7 pins over 80 ps (5 of them on side-channel nets), 0.93% touched, 1 router violation; in make signoff's second run: setup -17.6 ps, 30 pins over 80 ps, 1.02% touched, no database written; not signed off | runs/eco-top.rst, runs/make-signoff.rst |
| routed top, setup at SS, hold at FF | 0 ps or better | setup +9.4 ps, hold +4.5 ps; flat timing setup +8.6 ps, hold -8.6 ps at FF in shift since the ready input lost the beam load | runs/top-route-repair.rst, runs/eco-top.rst |
| top from a clean checkout (`make signoff`), setup at SS, hold at FF | 0 ps or better, routing clean | setup -49.2 ps (to `scan_out[8]`), hold +3.6 ps, 2 router violations; flat timing setup -73.0 ps, hold +3.0 ps at FF; SIGNOFF FAIL | runs/make-signoff.rst |
| partition registers against the RTL | every register proved | 4,622 of 4,622 | runs/partition-outline.rst |
| max transition | 120 ps | partition: 0 pins over, worst 118.0 ps; top: 0 pins over | runs/partition-outline.rst, runs/top-route-repair.rst |
| clock-net slew (own check, every corner) | 80 ps | partition: passes, worst 64.2 ps; top: passes, worst 71.7 ps | `make check-clock-slew` |
| clock-pin slew at TT (signoff) | 60 ps | partition 21.7 ps; top passes | runs/partition-outline.rst, runs/top-route-repair.rst |
| static IR drop | 0.5% in the partition, 1.5% at the top, 2% summed | partition 0.25% VDD, 0.31% VSS; top 0.80%, 0.80%; summed 1.05%, 1.11% | runs/partition-outline.rst, runs/top-route-repair.rst, `make check-ir` |
| partition utilization | 56% | 56.5% routed | runs/partition-outline.rst |
| SLVT share | at most 28% | partition 6.1%; top 1.3% | `make check-slvt` |
| hold buffers | under 8% of cell area | partition 2.98%; top 3.38% | `make check-hold-buffers` |
| DRC, LVS | clean | partition clean; top: LVS and routing clean, drc fails only M4.W.3 inside the partitions (signoff does not draw their SRAMs' pins; listed in `signoff/pending`) | runs/partition-outline.rst, runs/top-route-repair.rst |
| scan shift through every chain at 100 MHz | every bit | 11 of 11 top chains, 8 of them through the partitions, on the repaired top and on the top of make signoff's second run | `make scan-top`, runs/top-route-repair.rst, runs/make-signoff.rst |
| early constraint checks | pass | both levels pass (`signoff run --early`) | `make ci` |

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

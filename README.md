# Mistley-DBF

Mistley-DBF is the frequency-domain subarray combiner of a Ku-band LEO terminal receiver.
It takes four subarray streams of 12-bit I and Q at 280 MS/s, transforms each in 128-point
overlap-save frames, weights every bin, sums the four spectra and transforms the sum back
into one beam. The weights adapt to a constant-modulus error, and a slow outer loop moves
each subarray's learned delay to the front end. The block is built in ASAP7 at 1.12 GHz as a
top level, `dbf_top`, with four instances of one hardened partition, `dbf_subarray`.

![partition placement](runs/pictures/dbf_subarray_place.png)

**Status: not signed off.** This is the trial netlist: full-size RTL with its testbench and
model, constraints, and both levels placed. Open items are listed in `signoff/pending`.

## Targets and results

| target | required | measured | run |
| --- | --- | --- | --- |
| output block period (`bench_block_cycles`) | at most 256 cycles | 256 | `signoff run signoff/dbf_top.toml --only bench` |
| bench on the RTL, against the reference model | every run passes | 12 of 12 runs pass, every beam beat bit-exact | same |
| mutants caught at the top (all modules, control logic) | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `signoff run signoff/dbf_top.toml --only lock,design,bench,mutants` |
| mutants caught in the partition (all modules, control logic) | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff run signoff/dbf_subarray.toml --only lock,design,bench,mutants`; runs/bench-starts-and-mutants.rst |
| weights of a window in use by | F(n+7) | F(n+6) | specification schedule; `python3 model/schedule.py` |
| loop convergence at MU_SHIFT 8 | converges | CMA cost 14 dB down by block 480 | `python3 model/convergence.py` |
| partition cells | about 22,000 (66,000 at most synthesized) | 68,497 at the first synthesis | runs/trial-synthesis.rst |
| top cells (own logic) | about 18,000 (54,000 at most) | 43,343 | runs/trial-synthesis.rst |
| placed setup WNS at SS | no worse than -45 ps | partition -320 ps, top -64 ps | runs/trial-placement.rst, runs/top-rtl-timing.rst |
| routed partition (`make cts-subarray grt-subarray route-subarray finish-subarray`) | signoff passes | setup -283 ps at SS, hold +3.7 ps at FF, DRC and LVS clean, skew 79 ps | runs/first-route-subarray.rst |
| SLVT share | at most 28% | partition 21.6% at placement | runs/trial-placement.rst |
| early constraint checks | pass | both levels pass (`signoff run --early`) | `make ci-early` |

The cell counts and the partition's timing come from the first synthesis and placement,
before the transform was reworked (28% fewer cells and its register paths met in a
stand-alone run); they are the next things to measure again. The top's timing comes from a
later placement with the reworked transform.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (plan, formats, schedule, floorplan and clocking), interface, design review, own sign-off checks |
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
lock,design,bench,mutants` for the top and `--only lock,design,bench` for the partition, the
partition through global placement with the flow checks, `signoff run --early` on both levels,
and the floorplan check. `make signoff` (outside CI) is the full build and sign-off. It ends with
our own checks of the targets that `signoff` does not measure, which are described in Own
sign-off checks (`doc/`), and `make check-bad-inputs` shows each of them failing on a bad input.

# Homburg-GCCD

Homburg-GCCD is the two-dimensional generalized concatenated code (GCC) decoder of an archival
optical read controller, built in IHP SG13G2 for 155 MHz. A codeword is a 128 x 128-bit array
whose rows and columns lie in nested binary BCH codes over GF(2^8), with outer Reed-Solomon codes
across the array. The top takes codewords from the read-channel detector as a 64-bit stream,
stages them in SRAM, and hands each one to one of four identical lanes, which decode it in six
passes that alternate between rows and columns. Finished codewords leave in arrival order as a
64-bit stream with a status word, and an APB3 port holds the control and counter registers. The
lane is hardened once and placed four times, so the design has two levels, `gccd_lane` and
`gccd`.

The specification is `doc/specification.rst`.

## Building and testing

The tools must be on the path: the sign-off command `signoff`, OpenROAD, the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions, and the IHP SG13G2 PDK under `$PDK_ROOT`. Python 3 with NumPy runs the reference model.
Everything is built under `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the checks that CI runs, listed below |
| `make model` | regenerates the test cases from the reference model and compares them with `tests/cases/` |
| `make bench` | runs the lane and top benches in the simulator |
| `make unit` | runs the unit benches in `tb/unit/` in the simulator |
| `make synth` | synthesizes the lane, then the top |
| `make floorplan`, `make pdn`, `make place` | the layout stages of both levels, the lane first |
| `make final-LEVEL` | the clock tree, routing, fill and GDS of one level |
| `make abstract` | the lane's LEF and Liberty views at the slow, typical and fast corners |
| `make picture` | pictures of the placed and the routed layout of each level |
| `make early` | `signoff run --early` on each placed level |
| `make check` | the floorplan and scan check of each placed level (`scripts/check_floorplan.py`) |
| `make xcheck-LEVEL`, `make scan-LEVEL` | the four-state reset check and the scan shift check (`tests/`) |
| `make equiv` | proves each synthesized netlist equal to its RTL |
| `make equiv-final` | proves each final netlist, with scan and the clock tree, equal to its RTL |
| `make flat-timing` | times the whole decoder flat, every lane from its own netlist and parasitics, at the slow and fast corners in both modes |
| `make clock-tree` | insertion delay and skew of each level's tree, and between neighbouring lanes |
| `make coverage`, `make mutants` | the sign-off command's coverage and mutant checks on both benches |
| `make signoff` | every level to GDS, then the whole sign-off run, lane first, then flat timing and the tree check |

Each target also exists for one level, as in `make place-gccd_lane` or `make early-gccd`. A stage
is redone only when the content of its inputs changes, and `THREADS` (4 by default) sets the
threads of each tool.

`make ci` runs these steps, each one even where an earlier one failed:

1. The sign-off command's lock, design and bench checks on both levels, and the four-state
   reset check of both levels.
2. The proof that the lane's synthesized netlist equals its RTL.
3. The lane's flow at full size through detailed routing, with `signoff run --early` on its
   placed DEF, the floorplan check and the scan shift check.
4. The lane's abstract, then steps 2 and 3 for the top.
5. The proofs that both final netlists equal their RTL, flat timing and the clock tree check.
6. The sign-off command's coverage and mutant checks on both levels.

A layout stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply, and
from routing on also on an unrouted net, a router DRC violation or negative slack. The early
sign-off run fails on a constraint that matches nothing. A known miss stands in
`signoff/pending` with its figure until it is closed. The sign-off command reads its own rows
there, and a row keyed by a step's name (such as `clock-tree`) keeps that step from failing CI.

## Layout

![The placed strip: lanes 0 and 1, the top region with its staging and reorder SRAMs, lanes 2 and 3](doc/gccd_placed.png)

The picture is written by `flow/picture.tcl` from the top's placed DEF (commit 5b3058d).

## Targets

Figures from the flow at commit 5b3058d (slow 1.08 V 125 C for setup, fast corner for hold, flow
parasitics, not the sign-off command's extraction) and from `signoff run --only design,bench`.
The runs are recorded in `runs/`.

| Requirement | Target | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner | 155 MHz (6.45 ns) | lane WNS +0.488 ns, top +0.478 ns after routing | flow, 5b3058d |
| Hold | no violation with 50 ps uncertainty | lane +0.092 ns, top +0.104 ns | flow, 5b3058d |
| APB clock | 50 MHz (20 ns) | met in the top's routed timing | flow, 5b3058d |
| Scan shift clock | 25 MHz (40 ns) | constrained, not yet reported separately | |
| Decoder units | D from 1 to 4 | D = 1, nearest the 29,000-cell estimate | synth-4, r01 |
| Lane cycles per codeword | at most 352 + 3,072/D = 3,424 | 2,483 | lane bench workload |
| Sustained codeword interval | (lane-limited at D = 1) | 580 cycles | top bench workload |
| Lane size | about 29,000 cells and four SRAMs | 41,512 cells, 13,462 registers | synthesis, 018dde6 |
| Top size | about 18,000 own cells and eight SRAMs | 6,714 own cells | synthesis, 5b3058d |
| Lane utilization | 62% | 62.0% at floorplan, 66% placed | place-3 and later |
| Outline | strip about 4.5:1 | 6931.20 x 1540.14 um (4.50:1) | place-3 |
| Channels between lanes | at most 50 um | 40.32 um | place-3 |
| Router DRC | none | 0 at both levels | flow, 5b3058d |
| Static IR drop | 2% per rail (1% lane, 1% top) | not yet measured on this outline | |
| Sign-off | SIGNOFF PASS at both levels | not run on this outline | |

The design is not signed off. The RTL is not frozen yet. Open items stand in `signoff/pending`.

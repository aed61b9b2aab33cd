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

![The routed strip after the kit-update ECO: lanes 0 and 1, the top region with its staging and reorder SRAMs, lanes 2 and 3](doc/gccd_eco_routed.png)

This is release 1.1. Its ECO design, the one that goes into the chip, carries spare cells for
a later metal-only fix: 53 clusters of 14 in the lane and 39 at the top, 3,514 spares over the
whole decoder (1.3% of its standard cells), which `make spares` checks on both ECO layouts.
The ECO's flow and sign-off now read the same updated library, so the flow lands within
0.07 ns of sign-off on each ECO level's ten worst paths, where release 1.0.1 read them up to
0.21 ns optimistic. A clean checkout of commit f56ca42, with the locked limits beside it, ran
`make signoff THREADS=4` from start to end in 3 hours 14 minutes (run r09). It rebuilt the
frozen design and the ECO of both levels to GDS in 8 minutes, and gave SIGNOFF PASS for the
ECO lane (31 checks), the lane (30) and the top (32), the last two with release 1.0.1's
figures. The ECO top passed 32 checks and failed the record check alone, since its spares
moved its cell area by 5.1%, past the record's 2%. Its figures were recorded again on that
build, and the release runs of both ECO levels, `signoff run --release` on the same build, gave
SIGNOFF PASS (ECO lane 31 checks, ECO top 33), as did a last whole run of the ECO top (33).
All 30 own checks passed. The commits after
f56ca42 change records, documents, the record generator and the spare-cell map only. The lanes' DRC ran the kit's extra rules
(0 markers), the tops' the main rules only (see Known limits). The specification is
`doc/specification.rst`, the notes for chip integration `doc/integration.rst`, and the record of
the ECO `doc/eco_record.rst`. The pictures are drawn by `flow/picture.tcl` (`make picture`)
from final DEFs: the ECO strip above from run r09, `doc/gccd_routed.png` the frozen strip and
`doc/gccd_lane_routed.png` the routed lane from run r06, with its four bank SRAMs in the
corners, its hop pins on the west and east edges and its global pins on the north edge.
`doc/gccd_lane_spares.png` and `doc/gccd_spares.png` show where the spares of run r09 stand
(`make spares-map`).

## Building and testing

The tools must be on the path: the sign-off command `signoff`, OpenROAD, the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions, Yosys and SymbiYosys for `make prove-mutants`, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Python 3 with NumPy runs the reference model. Everything is built under `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the checks that CI runs, listed below |
| `make model` | regenerates the test cases from the reference model and compares them with `tests/cases/` |
| `make bench`, `make unit` | the lane and top benches, and the unit benches in `tb/unit/`, in the simulator |
| `make fill-rule` | the top bench's runs with the fill rule asserted at every lane (`tb/gccd_fill_rule.sv`) |
| `make synth` | synthesizes the lane, then the top |
| `make floorplan`, `make pdn`, `make place` | the layout stages of both levels, the lane first |
| `make final-LEVEL` | the clock tree, routing, fill and GDS of one level |
| `make abstract` | the lane's LEF and Liberty views at the slow, typical and fast corners |
| `make kit-update` | derives the updated kit into `build/eco/kit_update` (`eco/kit_update.py`) |
| `make eco`, `make eco-LEVEL` | the kit-update ECO of both levels or one, on the frozen routed databases, into `build/eco/` |
| `make banned` | no banned cell in either ECO layout, and every SRAM and lane where the frozen layout has it |
| `make spares`, `make spares-LEVEL` | every planned spare cell in each ECO layout by type, count and cluster, inputs tied, outputs unread, on no chain or clock net (`make spares-selftest` shows it failing); `make spares-map` draws where they stand |
| `make correlation-eco-LEVEL` | sign-off's ten worst paths of an ECO level forced through the flow's view of the layout, both slacks side by side (after the level's sign-off run; `make correlation-eco-selftest` shows it failing) |
| `make picture` | pictures of the placed and the routed layout of each level |
| `make early` | `signoff run --early` on each placed level |
| `make check`, `make check-eco-LEVEL` | the floorplan and scan check of each placed level, and of each routed ECO layout |
| `make xcheck-LEVEL`, `make scan-LEVEL`, `make scan-eco-LEVEL` | the four-state reset check and the scan shift check (`tests/`) |
| `make equiv`, `make equiv-final`, `make equiv-eco` | proofs that the synthesized, the final and the ECO netlists equal their RTL |
| `make flat-timing`, `make flat-timing-eco` | the whole decoder timed flat, every lane from its own netlist and parasitics, frozen and ECO |
| `make clock-tree`, `make clock-tree-eco` | insertion delay and skew of each level's tree, and between neighbouring lanes |
| `make margins`, `make margins-eco` | worst setup slack by group of paths and the ten longest nets of each level |
| `make coverage`, `make mutants` | the sign-off command's coverage and mutant checks on both benches |
| `make prove-mutants` | proofs that surviving mutants change nothing at the ports (`tb/formal/`) |
| `make signoff` | both designs of both levels to GDS, the four sign-off runs, then every own check |
| `make handoff` | the hand-off views of both designs of both levels under `build/handoff/` |
| `make views-gccd`, `make views-eco-gccd` | the top's hand-off LEF against its final DEF, and its Liberty against the timer at the interface ports (`make views-selftest` shows it failing) |

Most targets also exist for one level, as in `make place-gccd_lane` or `make early-gccd`. A
stage is redone only when the content of its inputs changes, and `THREADS` (4 by default) sets
the threads of each tool. The frozen design's RTL, constraints and layout scripts are those of
the frozen database; the ECO is `eco/eco.tcl` on that database, and needs no RTL or test change,
so `eco/` holds no patch.

`make ci` runs these steps, each one even where an earlier one failed:

1. The sign-off command's lock, design and bench checks on both levels, the four-state
   reset check of both levels, and the top bench's runs with the fill-rule checker.
2. The proof that the lane's synthesized netlist equals its RTL.
3. The lane's flow at full size through fill and GDS, with `signoff run --early` on its placed
   DEF, the floorplan check and the scan shift check.
4. The lane's abstract, then steps 2 and 3 for the top.
5. The proofs that both final netlists equal their RTL, flat timing and the clock tree check.
6. The lane's ECO, its banned-cell, spare-cell, floorplan and scan checks and the proof of its
   netlist, the spare-cell check's self-test, the ECO lane's abstract, the same for the top's
   ECO, and flat timing and the tree check of the ECO layouts.
7. The sign-off command's coverage and mutant checks on both levels.

A layout stage fails on an unconstrained endpoint (except at the top from the clock tree on,
where unread APB data bits count as such and the sign-off command judges every endpoint), an
illegal macro or an unconnected supply, and from routing on also on an unrouted net, a router
DRC violation or negative slack. The early sign-off run fails on a constraint that matches
nothing. A known miss stands in `signoff/pending` with its figure until it is closed, and a row
keyed by a step's name keeps that step from failing CI. CI leaves to `make signoff` the four
whole sign-off runs (DRC, LVS, IR drop, power, gate-level simulation and the rest), the
pictures, the margins and the hand-off views; `make prove-mutants` runs outside both.

## Targets

The RTL is frozen at commit 0b70900 (specification, section RTL freeze). The frozen design's
figures come from run r06, the clean-checkout `make signoff` of commit 7dcfa48, which the
clean-checkout runs r08 (commit fb29e36) and r09 (commit f56ca42) repeated to the last digit
(the whole sign-off runs, `signoff run signoff/NAME.toml`, flat timing and the tree check), or
from run r07 on the same layouts where the row names it. The ECO design's figures come from run
r09, release 1.1's clean-checkout `make signoff`. Sign-off times setup at
the slow corner (1.08 V, 125 C) and hold at the fast one (1.32 V, -40 C), with its own
extraction and 5% derate. The ECO design is timed with the updated kit: its Liberty, and 12%
more wire capacitance on Metal1 to Metal5. `runs/r06_release.rst` and `runs/r07_closure.rst` have the details.

| Requirement | Target | Frozen design | ECO design | Run |
| --- | --- | --- | --- | --- |
| Core clock, slow corner | 155 MHz (6.45 ns) | setup slack lane +0.487 ns, top +0.453 ns, flat +0.473 ns | lane +0.334 ns, top +0.363 ns, flat +0.441 ns | sign-off, flat timing r06, r09 |
| Hold, 50 ps uncertainty | no violation | lane +0.096 ns, top +0.075 ns, flat +0.031 ns | lane +0.095 ns, top +0.056 ns, flat +0.001 ns | sign-off, flat timing r06, r09 |
| APB clock | 50 MHz (20 ns), asynchronous | met in both modes, crossings check passes | the same | top sign-off r06, r09 |
| Scan shift clock | 25 MHz (40 ns) | shift setup slack lane +28.20 ns, top +24.36 ns | lane +28.07 ns, top +23.92 ns | sign-off r06, r09 |
| Modes | func and shift | both timed at slow, typical and fast | the same, with the updated kit | sign-off r06 |
| Full scan, clock gates in every lane | every flop on a chain | lane 13,462 flops on 4 chains, 279 clock gates; every scan_out gated by scan_en; shift check passes | the same chains, spare flops on none; shift check passes | `make scan-LEVEL`, `make scan-eco-LEVEL` r06, r09 |
| Port budgets | detector 2.6 ns, decoded stream 2.9 ns, APB 9 ns | met, sdc and slack checks pass | met | top sign-off r06 |
| Lane hops (design review R10) | every hop met flat | worst hop between lanes setup +4.314 ns, hold +0.274 ns; top to lane +0.823 ns / +0.277 ns | +4.241 / +0.278 ns; +0.640 / +0.288 ns | flat timing r06, r09 |
| Clock trees | the project's goals: 0.15 ns within a level, 0.25 ns between neighbouring lanes' port registers | lane 0.132 ns, top's own 0.125 ns; 0.139 ns | lane 0.136 ns, top's own 0.141 ns; 0.164 ns | `make clock-tree`, `make clock-tree-eco` r06, r09 |
| Decoder units | D from 1 to 4 | D = 1, nearest the 29,000-cell estimate | the same | synth-4, r01 |
| Lane cycles per codeword | at most 352 + 3,072/D = 3,424 | 2,483 | the same RTL | lane sign-off bench r06 |
| Sustained codeword interval | at most 3,424 / 4 = 856 cycles | 580 cycles, every lane takes codewords | the same RTL | top sign-off bench and goal r06 |
| Lane size | about 29,000 cells and four SRAMs | 41,508 cells after synthesis, 13,462 registers | 64,802 placed cells, 742 spares and 265 tie cells among them | sign-off size r06, placement r09 |
| Top size | about 18,000 own cells and eight SRAMs | 6,711 own cells after synthesis | 16,923 placed own cells, 546 spares and 195 tie cells among them | sign-off size r06, placement r09 |
| Lane utilization | 62% | 62.0% at floorplan, 68.3% routed | 70.8% with the spares (the ECO's own bound 72%) | place-3; sign-off placement r06, r09 |
| Outline | strip about 4.5:1, set at RTL freeze | 6931.20 x 1540.14 um (4.50:1), die_area_um2 10,675,018; lane 1442.40 x 1498.56 um | unchanged (frozen check: outline, pins, pin order) | sign-off placement, goals, frozen r06 |
| Channels between lanes | at most 50 um | 40.32 um | unchanged, lanes and SRAMs in place | `make check`, `make banned` |
| Pin sides | detector mid-south, decoded stream and APB mid-north, none on short edges | as required | unchanged | `make check`, `make check-eco-LEVEL` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 wire | the same | sign-off routing, own checks r06 |
| Static IR drop | 2% per rail (1% lane, 1% top) | lane 0.039%, top 0.375% | lane 0.040%, top 0.403% | sign-off ir r06, r09 |
| Power at 6.45 ns (top bench workload) | none | lane 57.9 mW, strip 255.4 mW with lanes | lane 59.8 mW, strip 263.6 mW | sign-off power r06, r09 |
| DRC, LVS | no violation, no waiver | 0 markers (lane: main and extra rules; top: main rules), LVS clean | the same, with the lane's extra rules | sign-off r06, r07, r09 |
| Coverage | 90% of lines and branches | lane 99.6% and 99.0%, top 99.7% and 99.3% | the same RTL and benches | sign-off coverage r06 |
| Mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 17 of 20, top 29 of 30 and 18 of 20; every survivor proved equivalent | lane 29 of 30 and 17 of 20, top 29 of 30 and 18 of 20 | sign-off mutants r06 (lanes), r07 (tops), r09 (ECO); `make prove-mutants` r07 |
| Equivalence | final netlists equal to the RTL | both proved | both ECO netlists proved | `make equiv-final`, `make equiv-eco`, sign-off equiv and rtl r06, r09 |
| Late kit update | no banned instance, every target with the new capacitance | n/a | 0 banned instances at both levels | `make banned` r06, r09 |
| Spare cells | about 1% of each level's cells, on a grid from a spare's reach at 155 MHz | n/a | lane 742 in 53 clusters (1.16%), top 546 in 39 (3.37%, set by the reach), 1.3% over the whole decoder | `make spares` r09 |
| Sign-off | SIGNOFF PASS at every level | lane PASS, top PASS | lane PASS, top PASS after its record was renewed (see above) | r06, r07, r09 |
| Release | `signoff run --release` | lane PASS (r06), top PASS (r07) | lane PASS, top PASS (r09) | r06, r07, r09 |

## The kit-update ECO

After freeze, a kit release banned the delay gates, the single-drive XOR2, XNOR2 and 2:1 mux
and the largest buffer, and raised wire capacitance on Metal1 to Metal5 by 12%.
`eco/kit_update.py` derives that kit from the installed one into `build/eco/kit_update` at
build time (Liberty of each corner with the seven cells `dont_use`, layer values and
extraction rules with the capacitance scaled); the installed kit is left as it is and no kit
file is committed. `eco/eco.tcl` then takes each level's frozen routed database through the
ECO: every banned instance swapped for allowed cells, the changed cells legalized with the
rest, the SRAMs, lanes, pins and clock tree held, clusters of spare cells placed on a grid
(`eco/spares.tcl`), incremental routing, and repair with the new capacitance. The standard-cell
growth below includes the spares (14,136 um2 in the lane, 10,402 at the top) and the repair. The top's ECO uses the ECO lane's views, whose LEF equals the frozen lane's but
for the pins' antenna figures (checked by diff in `make eco`).

| Level | Swaps | Standard cells, frozen to ECO | With macros, frozen to ECO |
| --- | --- | --- | --- |
| lane | 6,298 xnor2_1, 1,614 xor2_1, 358 dlygate4sd3_1, 251 dlygate4sd2_1, 130 mux2_1, 23 dlygate4sd1_1, 2 buf_16 | 1,258,609 to 1,312,693 um2 (+4.30%) | 1,456,563 to 1,510,647 um2 (+3.71%), with the four bank SRAMs |
| top | 586 dlygate4sd3_1, 99 xnor2_1, 92 dlygate4sd2_1, 83 xor2_1, 35 dlygate4sd1_1, 2 mux2_1 | 229,170 to 259,113 um2 (+13.07%) | 9,271,169 to 9,301,112 um2 (+0.32%), with the eight staging and reorder SRAMs and the four lanes |

`doc/eco_record.rst` gives the swaps by type and the timing before and after, and
`signoff/gccd_lane_eco.toml` and `signoff/gccd_eco.toml` sign the ECO off against the same
locked limits, with the updated kit's corners, a `[frozen]` table (ports, pins, pin order,
outline and clock tree kept, the spare cells excepted, since the clock tree check counts every
added flop and a spare flop's clock is tied off) and the ECO's own goals (setup slack at least 0.2 ns; the lane's
utilization at most 72%). The hand-off views of both designs are built by `make handoff`, and
`doc/integration.rst` says which view belongs to which sign-off run.

## Known limits of the checks

- Neither level's DRC checked metal density, since the block carries no fill. The top's DRC runs
  the kit's main rules only. With the extra rules it reads the strip flat and ran 7.8 times
  as long as on one lane, so its longest deck would need about 7 hours, past the sign-off
  command's limit and past a `make signoff` (run r08). The item stays open in
  `signoff/pending`, and the chip's DRC must run the extra rules on the strip. The lanes'
  whole runs check them on the lane, and the release runs, above 10,000 cells, run the main
  rules alone.
- The sign-off command's RTL match of the frozen lane rests for 8 of its 41,298 compare points
  (`drain_s1` and five more) on 64 random runs of 20,000 cycles, not on proof (run r06);
  `make equiv-final` and `make equiv-eco` prove every final netlist equal to its RTL.
- Mutants. The sign-off command's mutant check still lists its own survivors, since its
  proof gives up after about a minute. Of the survivors of runs r05 and r06, top 16, 18, 30,
  97 and 103 are now caught by the top bench (runs `dispatch` and `lanes +seed=14`), and lane
  18, 90, 97 and 100 and top 20, 99 and 100 are proved to change nothing at the ports
  (`make prove-mutants`, outside CI). The proofs of lane 97 and top 20
  hold for D = 1 and assume the top's fill rule (a fill is 128 rows in consecutive cycles,
  whose first row comes only while the lane reports itself free). `make fill-rule` asserts
  that rule at every lane in the top bench's twelve runs, and `make prove-mutants` proves
  that dispatch keeps it (21 passed, 0 failed, run r08). The sign-off command's own bench and
  gate-level runs can't carry the checker, since it binds into the design. Specification,
  section Mutants, gives each one.
- Flow against sign-off on the ECO layouts (`doc/eco_record.rst`, section Flow against
  sign-off). Since release 1.1 the ECO's flow and its sign-off read the same updated
  Liberty, and on the ten worst paths of each level the flow lands within 0.07 ns of
  sign-off on either side (run r09), against 0.08 to 0.21 ns optimistic in release 1.0.1.
  What is left comes from extraction (sign-off's via resistance of 20 ohm a cut) and from
  the clock tree's latency. The record covers setup at the slow corner only, not hold. On
  paths from an input port the flow refers the input delay to another register than sign-off
  does, since the constraints pick the register nearest the mean clock arrival when they are
  read, and the flow reads them before its parasitics; on the lane's reset paths this
  makes the launch 0.04 ns later at sign-off. Flat timing and `make margins` use the flow's
  nominal extraction, without sign-off's 12% at the slow corner, so their setup figures read
  higher than sign-off's.
- The ECO lane's LEF differs from the frozen lane's in the pins' antenna figures only; the
  top's ECO reads the new figures.
- `make views-gccd` and `make views-eco-gccd` read each Liberty table of the top at one point
  (0.1 ns, 10 fF), with the timer of the tool that wrote the model. The hand-off SPEF at
  the slow and fast corners is the nominal extraction with its capacitance unit scaled as
  sign-off scales it (1.12 and 0.88).
- Release runs (`signoff run --release`): the ECO lane and the ECO top on run r09's build
  (after the ECO top's record was renewed), the frozen lane in run r06 (commit 4c974c0) and the frozen top in run r07
  (commit df603a7). The frozen design's layouts, netlists and benches have not changed since.
  A release run checks the kit's main DRC rules only on a block of over 10,000 cells; the
  lane's and the ECO lane's whole runs add the extra rules.
- Flat timing of the ECO design holds hold by 1 ps at the fast corner, from `det_valid` to
  `u_ingress.high_beat` (run r09), with the flow's nominal extraction; the ECO top's sign-off
  reads +0.056 ns. Release 1.0.1's flat hold was +0.018 ns.

# Homburg-GCCD

Homburg-GCCD is the two-dimensional generalized concatenated code (GCC) decoder of an archival
optical read controller, in IHP SG13G2 at 155 MHz, and corrects 128 x 128-bit codewords by rows
and columns in nested BCH codes over GF(2^8) with outer Reed-Solomon codes across the array. The
top stages codewords from a 64-bit detector stream in SRAM, four identical lanes decode them,
and they leave in order as a 64-bit stream with a status word, with the registers on APB3. The
lane is hardened once and placed four times (levels `gccd_lane` and `gccd`), and the block is
delivered as the frozen design, its kit-update ECO, and that ECO's metal-only fix (release 1.3,
which carries release 1.2's change and keeps rst_n from tearing APB reads), which goes into the
chip.

<img src="doc/gccd_eco_routed.png" width="640" alt="The routed ECO strip, run r09: lanes 0 and 1, the top region with its staging and reorder SRAMs, lanes 2 and 3">

## Building and testing

The tools needed are the sign-off command `signoff`, OpenROAD, the synthesis, layout, simulation
and equivalence tools in [tools/README.rst](tools/README.rst), OpenSTA (`sta`), Yosys and
SymbiYosys with Yices for `make prove-mutants` and the reset crossing proof, the IHP SG13G2 PDK (`$PDK_ROOT`) with its flow platform (`$FLOW_HOME`),
and Python 3 with NumPy. `make tools-check` names what is missing. Everything is built under
`build/`, a stage is redone only when its inputs change, and `THREADS` (4 by default) sets each
tool's threads.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the sign-off command's
lock, design, bench, coverage and mutant checks, the four-state reset check and the fill-rule
bench. It takes both levels and their kit-update ECO through GDS with `signoff run --early`,
the floorplan, scan, equivalence, banned-cell and spare-cell checks and flat timing, and the
metal fix through its routing, its equivalence proof, its own checks and its gate-level runs,
with the reset crossing proof on release 1.3 and its expected failure on release 1.2. A layout
stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply, and from
routing on also on an unrouted net, a router DRC violation or negative slack. At the top the
sign-off command judges endpoints from the clock tree on, since unread APB data bits count as
unconstrained. The early run fails on a constraint that matches nothing. A step that
`signoff/pending` names is reported as open and does not fail CI.

`make signoff` builds all five designs from RTL to GDS (both levels frozen and ECO, and the
metal-fixed top), then makes the six sign-off runs, the fixed top's beside another top's, and
the project's own checks. CI leaves it out, and `make prove-mutants` runs outside both. For
release 1.3 (run r13, commit 57098d9) `make signoff` took 1 hour 51 minutes from a clean checkout:
9 minutes to build, 30 for the ECO lane, 19 for the ECO and fixed tops together, 26 for the lane,
18 for the top and the fixed top's release run together, and 9 for the own checks.
The CI rehearsal (`.ci/run` on a clean clone of commit 55025fd, with an empty HOME) passed all
57 steps in 36 minutes. Each stage
and check also runs alone, for both levels or one (`make place`, `make final-gccd_lane`,
`make eco`, `make equiv-final`, `make flat-timing`, `make spares` and so on), `make handoff`
writes the hand-off views, and `make picture` draws the layouts.

## Targets

The RTL is frozen at commit 0b70900 (*Homburg-GCCD specification*, section RTL freeze). The
frozen design's figures come from run r06 (commit 7dcfa48), which runs r08 and r09 repeated to
the last digit, or from run r07 on the same layouts, the ECO's from run r09 (commit f56ca42),
which runs r10 and r11 repeated, and the metal fix's from run r12 (release 1.3, commit fc7d0a4).
Release 1.2's layout builds at commit c3b56e3 (run r11).
Sign-off times setup at the slow corner (1.08 V, 125 C) and hold at the fast one (1.32 V,
-40 C), with its own extraction and 5% derate, and times the ECO with the updated kit (its
Liberty and 12% more wire capacitance on Metal1 to Metal5).

| Requirement | Target | Frozen design | ECO design | Run |
| --- | --- | --- | --- | --- |
| Core clock, slow corner | 155 MHz (6.45 ns) | setup slack lane +0.487, top +0.453, flat +0.473 ns | lane +0.334, top +0.363, flat +0.441 ns | r06, r09 (sign-off, flat timing) |
| Hold, 50 ps uncertainty | no violation | lane +0.096, top +0.075, flat +0.100 ns | lane +0.095, top +0.056, flat +0.079 ns | r06, r09 (sign-off), r10 (flat timing) |
| APB clock | 50 MHz (20 ns), asynchronous | met in both modes, crossing check passes | the same | r06, r09 (top sign-off) |
| Scan shift clock | 25 MHz (40 ns) | shift setup slack lane +28.20, top +24.36 ns | lane +28.07, top +23.92 ns | r06, r09 (sign-off) |
| Modes | func and shift | both timed at slow, typical and fast | the same, updated kit | r06 (sign-off) |
| Full scan, clock gates in every lane | every flop on a chain | lane 13,462 flops on 4 chains, 279 clock gates, every scan_out gated by scan_en, shift check passes | the same chains, no spare flop on one, shift check passes | r06, r09 (`make scan-LEVEL`, `scan-eco-LEVEL`) |
| Port budgets | detector 2.6 ns, decoded 2.9 ns, APB 9 ns | met, sdc and slack checks pass | met | r06 (top sign-off) |
| Lane hops (design review R10) | every hop met flat | setup / hold between lanes +4.314 / +0.274 ns, top to lane +0.823 / +0.277 ns | +4.241 / +0.278 ns, +0.640 / +0.288 ns | r06, r09 (flat timing) |
| Clock trees | project goals of 0.15 ns within a level and 0.25 ns between neighbouring lanes' port registers | lane 0.132, top's own 0.125, between lanes 0.139 ns | lane 0.136, top's own 0.141, between lanes 0.164 ns | r06, r09 (`make clock-tree`, `clock-tree-eco`) |
| Decoder units | D from 1 to 4 | D = 1, nearest the 29,000-cell estimate | the same | r01 (synth-4) |
| Lane cycles per codeword | at most 352 + 3,072/D = 3,424 | 2,483 | the same RTL | r06 (lane sign-off bench) |
| Sustained codeword interval | at most 3,424 / 4 = 856 cycles | 629 cycles in the steady state (last 16 of 24 codewords), every lane takes codewords | the same RTL | r12 (top sign-off bench and goal) |
| Lane size | about 29,000 cells, four SRAMs | 41,508 cells after synthesis, 13,462 registers | 64,802 placed cells, of which 742 spares, 265 tie cells | r06 (sign-off size), r09 (placement) |
| Top size | about 18,000 own cells, eight SRAMs | 6,711 own cells after synthesis | 16,923 placed own cells, of which 546 spares, 195 tie cells | r06 (sign-off size), r09 (placement) |
| Lane utilization | 62% | 62.0% at floorplan, 68.3% routed | 70.8% with the spares (ECO bound 72%) | place-3, r06, r09 (sign-off placement) |
| Outline | strip about 4.5:1, set at RTL freeze | 6931.20 x 1540.14 um (4.50:1), die_area_um2 10,675,018, lane 1442.40 x 1498.56 um | unchanged (frozen check of outline, pins, pin order) | r06 (sign-off placement, goals, frozen) |
| Channels between lanes | at most 50 um | 40.32 um | unchanged, lanes and SRAMs in place | r06, r09 (`make check`, `banned`) |
| Pin sides | detector mid-south, decoded and APB mid-north, none on short edges | as required | unchanged | r06, r09 (`make check`, `check-eco-LEVEL`) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 wire | the same | r06 (sign-off routing, own checks) |
| Static IR drop | 2% per rail (1% lane, 1% top) | lane 0.039%, top 0.375% | lane 0.040%, top 0.403% | r06, r09 (sign-off) |
| Power at 6.45 ns, top bench workload | none | lane 57.9 mW, strip 255.4 mW with lanes | lane 59.8 mW, strip 263.6 mW | r06, r09 (sign-off) |
| DRC, LVS | no violation, no waiver | 0 markers (lane main and extra rules, top main rules), LVS clean | the same | r06, r07, r09 (sign-off) |
| Coverage | 90% of lines and branches | lane 99.6% and 99.0%, top 99.7% and 99.3% | the same RTL and benches | r06 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 17 of 20, top 29 of 30 and 18 of 20, every survivor proved equivalent | lane 29 of 30 and 17 of 20, top 29 of 30 and 18 of 20 | sign-off r06 (lanes), r07 (tops), r09 (ECO), `make prove-mutants` r07 |
| Equivalence | final netlists equal to the RTL | both proved | both proved | r06, r09 (`make equiv-final`, `equiv-eco`, sign-off) |
| Late kit update | no banned instance, every target with the new capacitance | n/a | 0 banned instances at both levels | r06, r09 (`make banned`) |
| Spare cells | about 1% of each level's cells, on a grid set by a spare's reach at 155 MHz | n/a | lane 742 in 53 clusters (1.16%), top 546 in 39 (3.37%, set by the reach), 1.3% over the decoder | r09 (`make spares`) |
| Metal fix (releases 1.2 and 1.3) | STATUS[1] uncorrectable_seen, ID 0x6CCD_0241, and no APB read torn by rst_n, in the metal masks alone, on the ECO top's spares | n/a | 23 spares in 6 clusters, 29 other cells' pins moved, 69 nets rerouted, Metal1 to Metal5 and Via1 to Via4 changed (Via4 and Metal5 on one net), base layers and TopVia1 up unchanged (sign-off's frozen check) | r12 |
| Metal fix, function | new behaviour tested, seen to fail on the release before | n/a | patched bench 12 of 12 runs; the 7 runs with release 1.2's checks fail on release 1.1's netlist and pass on the fixed one; the reset crossing proof fails on release 1.2's RTL and is proved on 1.3's (PDR, rst_n across two pclk edges); fixed netlist proved equal to the patched RTL | r12 (`make bench-metal-fix`, `gates-metal-fix`, `gates-metal-fix-base`, `prove-reset-crossing`, `prove-reset-crossing-base`, `equiv-metal-fix`) |
| Metal fix, timing | the ECO's goal of 0.2 ns setup | n/a | setup +0.375 ns, hold +0.057 ns (ECO top +0.363 and +0.056); the counters' clear paths into the read data +14.714 ns setup, +0.569 ns hold | r12 (sign-off, `make clear-timing-metal-fix`) |
| Sign-off | SIGNOFF PASS at every level | lane PASS, top PASS | lane PASS, top PASS, fixed top PASS, in clean `make signoff` runs of release 1.2 and 1.3 | r11, r13 |
| Release | `signoff run --release` | lane PASS (r06), top PASS (r07) | lane PASS, top PASS (r09), release 1.2's fixed top PASS (r11), release 1.3's fixed top PASS (r12, r13) | r06, r07, r09, r11, r13 |

## Status

Release 1.3 is the ECO top's metal fix carrying release 1.2's change and the reset-crossing mend
(run r12, [runs/r12_release_1_3.rst](runs/r12_release_1_3.rst)). Its whole sign-off run on the
working build gave SIGNOFF PASS with 33 checks (setup +0.375 ns, hold +0.057 ns), after a first
whole run wrote its record, and its release run gave SIGNOFF PASS with 33 checks. The fixed strip's own checks passed on that build: the spare,
floorplan, scan, flat timing, tree, hand-off view and gate-level checks, the equivalence proof, the
reset crossing proof and the clear timing check. A clean checkout of commit 57098d9 then ran
`make signoff` and ended with status 0 (run r13, [runs/r13_release_1_3_clean.rst](runs/r13_release_1_3_clean.rst)):
the ECO lane, ECO top, fixed top, lane and top gave SIGNOFF PASS, the fixed top's release run
passed, and all 47 own checks passed. Release 1.2's clean-checkout `make signoff` (run r11,
commit c3b56e3) had ended with status 0 as well.

One item is open in `signoff/pending`. The tops' DRC runs the kit's main rules only, because the
extra rules would take about 7 hours a top on the flat strip (run r08), so the chip's DRC must
run them there. The lanes' whole runs check them. Other known limits:

- Metal density is not checked, since the block carries no fill.
- The frozen lane's RTL match at sign-off rests on simulation for 8 of 41,298 points (run r06).
- Two mutant proofs hold for D = 1 and assume the fill rule, which `make fill-rule` asserts.
- ECO flow and sign-off agree within 0.07 ns on the ten worst setup paths and within 0.031 ns
  on the ten worst hold paths of each level (run r09's build). Flat timing uses the flow's
  nominal extraction and reads the top's hold up to 33 ps above sign-off.
- The metal fix's routing holds every other wire by converting it to special wiring in a scratch
  layout, and two of its branches start from pins chosen by hand (`FIX_ANCHORS`). A net that
  loses pins is routed again whole, which moved Via4 and Metal5 on one net in release 1.3.
- The reset crossing proof assumes that rst_n stays low across two pclk edges, which the
  interface's minimum reset length gives. Release 1.3 keeps ID 0x6CCD_0241, so software cannot
  tell it from 1.2.
- D = 3 does not run: in a bench trial no codeword left the block. D = 1, 2 and 4 run.
- The top's hand-off Liberty is checked at one table point, and its slow and fast SPEF is the
  nominal extraction scaled by 1.12 and 0.88.
- A release run above 10,000 cells checks the main DRC rules only.

## Documents and records

[tools/README.rst](tools/README.rst) names the tools and the step each one runs. [doc/](doc/)
holds the specification, interface, integration notes, design review and ECO record, and the
pictures of run r06 (frozen strip and lane), run r09 (spare cells, `make spares-map`) and run
r12 (the metal fix, `make metal-fix-map`).
[runs/](runs/) holds the table of runs, the run records and the release notes,
[runs/releases.rst](runs/releases.rst).

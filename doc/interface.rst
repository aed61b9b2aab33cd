=========================
Homburg-GCCD interface
=========================

This is what the block and its lane show at their ports and registers. The
benches are written from it. Wherever two requests can meet on one address or
resource, it gives the outcome, or says that the order is free. How the design
works inside is in *Homburg-GCCD specification*.

All core ports are sampled and driven on the rising edge of clk, and all APB
ports on the rising edge of pclk. A valid/ready transfer happens in a cycle in
which both are 1.


Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Meaning
   * - clk
     - in
     - 1
     -
     -
     - core clock, 155 MHz in func, 25 MHz in shift
   * - rst_n
     - in
     - 1
     -
     -
     - core reset, active low, asserted asynchronously
   * - pclk
     - in
     - 1
     -
     -
     - APB clock, 50 MHz in func, 25 MHz in shift
   * - presetn
     - in
     - 1
     -
     -
     - APB reset, active low, asserted asynchronously
   * - det_valid
     - in
     - 1
     - clk
     -
     - detector beat valid
   * - det_data
     - in
     - 64
     - clk
     -
     - detector beat
   * - det_last
     - in
     - 1
     - clk
     -
     - last beat of a codeword (beat 255)
   * - det_ready
     - out
     - 1
     - clk
     - 0
     - the block accepts a beat
   * - dec_valid
     - out
     - 1
     - clk
     - 0
     - decoded beat valid
   * - dec_data
     - out
     - 64
     - clk
     -
     - decoded beat
   * - dec_last
     - out
     - 1
     - clk
     -
     - last beat of a codeword (beat 255)
   * - dec_status
     - out
     - 16
     - clk
     -
     - codeword status on the last beat, 0 on other beats
   * - dec_ready
     - in
     - 1
     - clk
     -
     - the receiver accepts a beat
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     -
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - pclk
     -
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     -
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     -
     - read data, valid in the completing cycle of a read
   * - apb_pready
     - out
     - 1
     - pclk
     - 0
     - 1 whenever the APB domain is out of reset
   * - apb_pslverr
     - out
     - 1
     - pclk
     - 0
     - error, valid in the completing cycle
   * - scan_en, test_mode
     - in
     - 1 each
     -
     -
     - scan shift enable and test mode, 0 in func
   * - scan_in
     - in
     - 18
     - clk
     -
     - chain inputs, [15:0] the lanes (4 each, lane n at [4n+3:4n]), [17:16]
       the top
   * - scan_out
     - out
     - 18
     - clk
     -
     - chain outputs, same order, 0 in the RTL until stitching. Each leaves
       through an AND with scan_en, so it reads 0 while scan_en is 0
       and must not be used.

"In reset" is the value while the port's domain is in reset, including the two
release cycles of its synchronizer. An empty entry means the value is not
defined there.


Streams
=======

Beats
-----

A codeword is 256 beats. Beat 2r carries row r, columns 0 to 63 (column j in
bit j), and beat 2r + 1 carries columns 64 to 127 (column j in bit j - 64).
The output uses the same layout, with dec_last on beat 255 and dec_status
valid on that beat.

.. list-table:: dec_status
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - uncorrectable
     - the lane flagged the codeword uncorrectable
   * - 14
     - framing_error
     - the codeword did not arrive as exactly 256 beats ending with det_last
   * - 13:4
     - corrected
     - bits flipped by the decoder, saturating at 1,023
   * - 3:0
     - sequence
     - arrival number modulo 16, counted from the end of the last core reset

Handshake
---------

A source holds valid and its data until they are accepted. For the output this
means that once dec_valid is 1, dec_valid, dec_data, dec_last and dec_status
stay unchanged until a cycle with dec_ready = 1. det_valid may be held high
across any number of cycles with det_ready = 0, and det_ready may be 1 in a
cycle with det_valid = 0. Codewords leave in arrival order.

det_ready is 0 while CTRL.hold_input is 1, while both staging slots are full,
for at most 132 cycles around each fill burst, and for three cycles after the
release cycles of a core reset (see Resets). It is never 0 for any other
reason outside reset. A codeword sent alone into an idle block leaves its last
beat at dec at most 352 + 3,072 / D + 279 cycles after its last beat at det. The four lanes set the sustained rate, as derived in
*Homburg-GCCD specification*, section Sustained rate, so under a full load
both staging slots are often full and det_ready is low until a lane takes a
fill.

Framing
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - det_last on beat 255
     - normal codeword
   * - det_last on beat b < 255
     - the codeword ends at beat b, the rest of the array is zero (including
       the other half of a row cut in the middle), framing_error = 1
   * - no det_last on beat 255
     - the codeword ends at beat 255 anyway, framing_error = 1, the next beat
       starts a new codeword

A codeword with a framing error is decoded and sent like any other, takes a
sequence number, and is counted by CODEWORDS_IN, CODEWORDS_OUT and FRAMING.


APB
===

The APB port follows APB3. A transfer has a setup cycle (psel = 1,
penable = 0) and an access cycle (psel = 1, penable = 1), and completes in the
first access cycle with pready = 1. Out of reset pready is always 1, so every
transfer takes two cycles. prdata and pslverr are valid in the completing
cycle. The full 12-bit address is decoded, so an address with paddr[1:0] /= 0
is unmapped.

Release 1.2 is a metal-only fix of the kit-update ECO design. It adds
STATUS.uncorrectable_seen, so that firmware learns of an uncorrectable
codeword without reading UNCORRECTABLE on every poll, and it raises the ID
version, so that firmware can tell the two dies apart by ID[15:8]. Release 1.3
changes only how rst_n reaches the counters (section Resets) and keeps ID
0x6CCD_0241. The registers below are those of releases 1.2 and 1.3, and the
table gives what differs in release 1.1 and earlier.

.. list-table:: Revisions
   :header-rows: 1

   * - Release
     - ID (D = 1)
     - STATUS[1]
     - Write to STATUS
   * - 1.1 and earlier
     - 0x6CCD_0141
     - reads 0
     - pslverr = 1, nothing changes
   * - 1.2 and 1.3 (metal fix)
     - 0x6CCD_0241
     - uncorrectable_seen
     - pslverr = 0, a 1 in bit 1 clears uncorrectable_seen

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x6CCD_0241 (D = 1)
     - [31:16] 0x6CCD, [15:8] version 0x02, [7:4] lanes (4), [3:0] D
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] hold_input, det_ready held at 0 while 1. Bits [31:1] read 0 and
       ignore writes.
   * - 0x008
     - STATUS
     - RW
     - 0
     - [0] core_active, the core domain is out of reset as seen in pclk,
       read-only. [1] uncorrectable_seen, set when UNCORRECTABLE counts a
       codeword and cleared by writing 1 to it. Bits [31:2] read 0 and
       ignore writes.
   * - 0x010
     - CODEWORDS_IN
     - RO
     - 0
     - codewords whose last beat was accepted at det
   * - 0x014
     - CODEWORDS_OUT
     - RO
     - 0
     - codewords whose last beat was accepted at dec
   * - 0x018
     - UNCORRECTABLE
     - RO
     - 0
     - codewords sent with uncorrectable = 1
   * - 0x01C
     - FRAMING
     - RO
     - 0
     - codewords sent with framing_error = 1
   * - 0x020
     - CORRECTED_BITS
     - RO
     - 0
     - sum of the corrected fields of the codewords sent

The counters wrap at 32 bits. Each counts an event within 16 pclk cycles
(320 ns in func) of the core cycle in which it happened. A read returns one
whole value of the register, never a mix of an old and a new one.

STATUS.uncorrectable_seen is set in the pclk cycle in which UNCORRECTABLE
counts one or more codewords, and stays set until firmware writes STATUS with
bit 1 = 1. A write with bit 1 = 0 leaves it as it is. For example, firmware
that polls STATUS, finds bit 1 set and writes 0x2 to clear it will see the bit
set again by any uncorrectable codeword that is counted from the completing
cycle of that write on. Each reset clears the bit as it clears the counters.

.. list-table:: Access outcomes
   :header-rows: 1

   * - Access
     - pslverr
     - Effect
   * - read of a mapped register
     - 0
     - its value
   * - write to CTRL
     - 0
     - bit 0 is written, other bits are ignored
   * - write to STATUS
     - 0
     - a 1 in bit 1 clears uncorrectable_seen, nothing else changes (release
       1.1 and earlier: pslverr = 1, nothing changes)
   * - write to ID or a counter
     - 1
     - nothing changes
   * - read of an unmapped address
     - 1
     - prdata = 0
   * - write to an unmapped address
     - 1
     - nothing changes

After a write of CTRL.hold_input = 1, a beat may still be accepted at the first
four clk edges after the pclk edge that completes the write, and none from the
fifth. A write of 0, or presetn, lets det_ready rise again within the same four
edges. Beats accepted before the hold are kept, and a codeword cut by the hold
continues where it stopped once the hold is cleared.


Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Its minimum length is 4 cycles of the slower
of clk and pclk (80 ns in func, 160 ns in shift). In test_mode the
synchronizers pass the resets straight through.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports while in reset
     - Outcome
   * - rst_n alone
     - det_ready = 0, dec_valid = 0. APB still completes transfers.
     - Every codeword in flight, in staging, in a lane or in the reorder, is
       dropped without being sent. The sequence number restarts at 0. The
       counters and STATUS.uncorrectable_seen read 0 from within 16 pclk
       cycles of the assertion until the release, and the counters count
       from 0 after it. STATUS.core_active reads 0 within 4
       pclk cycles of the assertion and 1 within 5 pclk cycles after the
       release. A read whose access cycle begins at the second pclk edge after
       the release still returns core_active = 0. CTRL keeps its value.
   * - presetn alone
     - apb_pready = 0, apb_pslverr = 0. The streams run on.
     - CTRL returns to 0, so a hold is released. The counters and
       STATUS.uncorrectable_seen return to 0.
       Decoding goes on, and events during the reset are not counted. An
       event at the first two clk edges after the release may go uncounted as
       well, and every later one is counted. STATUS.core_active reads 0 and is
       1 again within 5 pclk cycles after the release, as after rst_n.
   * - both
     - all of the above
     - all of the above

An access in the first cycle after a reset ends sees the reset state:

* det_ready first rises at the fifth clk edge after rst_n is released. Two
  edges are the release cycles, two pass CTRL.hold_input through its
  synchronizer, which resets to hold, and one is the det_ready register.
* The first beat offered when det_ready first rises after rst_n is beat 0 of a
  new codeword with sequence 0. A det_valid held high through the reset is
  taken as that beat. dec_valid stays 0 until a new codeword is decoded.
* An APB transfer whose setup cycle falls while pready = 0 waits and completes
  in the first cycle with pready = 1. It reads the reset values (CTRL = 0,
  counters 0, STATUS.uncorrectable_seen 0), or writes CTRL normally.
* With CTRL.hold_input = 1, det_ready stays 0 through a reset of the core
  domain alone and after it, until the hold is cleared.
* The counters count nothing before the fifth pclk edge after either reset is
  released (the first rising edge after the release is the first edge). The
  crossing leaves reset at the second edge, and an event then takes two edges
  through its synchronizer and one more to be added. A counter read whose
  access cycle begins at the fifth edge therefore returns 0, even for an event
  just after the release.

A reset of one domain during a crossing handshake clears both ends of the
crossing. presetn clears both at once. rst_n clears the core end at once and
reaches the APB end, with the counters, through a two-flop synchronizer in
pclk, so what an APB read returns changes only with pclk. An event whose
handshake is in flight is then not counted, and no event is ever counted twice
or carried over the reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a fill burst and an ingress row write on the staging SRAMs
     - The fill wins. The ingress keeps the row it has paired, det_ready
       drops, and the row is written after the fill. No beat is lost.
   * - a drain into the reorder SRAMs while the egress offers a beat that was
       not accepted
     - The beat stays on dec_data with dec_valid = 1 until accepted. The drain
       stops only further reorder reads, so dec_valid may drop after the
       accepted beat and rise again after the drain.
   * - two core events in one cycle (a last beat accepted at det and one at
       dec)
     - Both are counted. The order in which the counters change is free.
   * - a counter read in the cycle in which the counter changes
     - The read returns the old or the new value. Which one is free. The same
       holds for a STATUS read in the cycle in which uncorrectable_seen is set.
   * - UNCORRECTABLE counts a codeword in the completing cycle of a write of 1
       to STATUS bit 1
     - The set wins, and uncorrectable_seen reads 1 afterwards, so no
       uncorrectable codeword goes unreported. A write that completes one
       cycle later clears the bit.
   * - a write to CTRL while a codeword is arriving
     - The hold takes effect within 4 clk cycles. The codeword is completed
       later and is not marked as a framing error.
   * - a finished codeword due for its drain and a staged codeword that could
       fill the same lane
     - The drain is served first. A fill and a drain of one lane never
       overlap. A drain is due once the oldest codeword not yet drained has
       finished in its lane, even while both reorder slots are full, so with
       dec_ready held at 0 the block takes 11 codewords.
   * - finished codewords in several lanes
     - They are drained one at a time in arrival order. The next grant
       follows the last row of the previous drain at the top.
   * - several free lanes for one staged codeword
     - The lanes are taken in turn, as the specification gives it (section
       Dispatch). A codeword decoded in lane 0 or 3 leaves exactly 8 cycles
       later than one decoded in lane 1 or 2.
   * - rst_n or presetn during a crossing handshake
     - See Resets above.


Lane ports
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - In reset
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     -
     - synchronized core reset, active low, asserted asynchronously
   * - scan_en, test_mode
     - in
     - 1 each
     -
     - scan controls. The clock gates take scan_en as test enable.
   * - scan_in
     - in
     - 4
     -
     - lane scan chains
   * - scan_out
     - out
     - 4
     -
     - lane scan chains, 0 in the RTL until stitching, and 0 while scan_en
       is 0 (each leaves through an AND with scan_en)
   * - near_fill_valid
     - in
     - 1
     -
     - fill row strobe
   * - near_fill_first
     - in
     - 1
     -
     - with row 0 of a fill
   * - near_fill_hop
     - in
     - 2
     -
     - target lane, 0 is this lane
   * - near_fill_data
     - in
     - 128
     -
     - row data, bit j is column j
   * - far_fill_valid, far_fill_first, far_fill_hop, far_fill_data
     - out
     - 1, 1, 2, 128
     - valid 0
     - registered copy of near_fill, valid only if near_fill_hop /= 0, with
       hop - 1
   * - far_drain_valid, far_drain_last
     - in
     - 1 each
     -
     - drain rows of the outer lane
   * - far_drain_data
     - in
     - 128
     -
     - row data
   * - far_drain_status
     - in
     - 11
     -
     - {uncorrectable, corrected[9:0]}, valid with last
   * - near_drain_valid, near_drain_last, near_drain_data, near_drain_status
     - out
     - 1, 1, 128, 11
     - valid 0
     - registered merge of the own drain and far_drain
   * - near_ctl_valid
     - in
     - 1
     -
     - drain grant
   * - near_ctl_hop
     - in
     - 2
     -
     - target lane, 0 is this lane
   * - far_ctl_valid, far_ctl_hop
     - out
     - 1, 2
     - valid 0
     - registered copy of near_ctl, valid only if near_ctl_hop /= 0, with
       hop - 1
   * - far_stat_free, far_stat_done
     - in
     - 4 each
     -
     - status of the outer lanes, bit h for the lane h hops out from the
       outer lane
   * - near_stat_free, near_stat_done
     - out
     - 4 each
     - 0
     - registered {far_stat_x[2:0], own_x}

Every lane input is registered at the lane edge, and every lane output comes
straight from a register. Each pass-through (fill, drain, grant, status) takes
exactly one cycle through a lane. The outer
lanes' far inputs are tied to 0 at the top.

Lane protocol
-------------

* own free = 1 means that the lane will accept a fill that starts now. own
  done = 1 means that the oldest codeword in the lane is finished and waits
  for its drain. done drops when that drain starts.
* A fill is exactly 128 consecutive rows with near_fill_valid = 1, with
  near_fill_first on row 0 and no gaps. It may start only while own free = 1
  (as last seen by the top).
* A drain follows a grant with hop 0 at this lane while own done = 1. The
  first row leaves near_drain within 16 cycles of the grant reaching the lane,
  and the drain is 128 consecutive rows, with near_drain_last and
  near_drain_status on row 127. A grant while own done = 0 is ignored.
* The top sends no fill to a lane while its drain runs or is granted, and no
  grant to a lane while a fill to it is in flight. The lane's own drain and
  far_drain therefore never meet at the merge.
* After a fill or a grant to a lane, the top ignores that lane's status bits
  for 16 cycles after the last row sent, because the status returns through
  registers.
* The status and expected rows of each codeword are those of the reference
  model, as given in the lane cases of *Homburg-GCCD specification*, section
  Test vectors. A lane finishes every codeword within 352 + 3,072 / D cycles
  from its first fill row at near_fill to its last drain row at near_drain
  (3,424 at D = 1), when its drain is granted as soon as done rises.

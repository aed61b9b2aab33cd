===========================
Homburg-GCCD specification
===========================

Homburg-GCCD is the decoder for the two-dimensional generalized concatenated
code (GCC) of an archival optical read controller, built in IHP SG13G2 for a
155 MHz core clock. A codeword is an array of 128 x 128 bits. It arrives from
the read-channel detector as 256 beats of 64 bits, is corrected in one of four
identical lanes, and leaves in arrival order as 256 beats of 64 bits with a
status word on the last beat.

The block has two levels. Each lane (``gccd_lane``) is hardened once and placed
four times, with lanes 2 and 3 mirrored. The top (``gccd``) holds the stream
ports, four staging SRAMs, four reorder SRAMs, the arbitration between the
lanes, the APB3 registers and the clock and reset roots. Every SRAM is the
kit's 256 x 32 single-port macro behind the wrapper ``gccd_sram_256x32``.

The ports and registers are listed in the document *Homburg-GCCD interface*.
The faults found in the plan before design work, and the tests that cover them,
are in *Homburg-GCCD design review*.

This is the specification before RTL freeze. The outline below was sized from
the first synthesis of the lane and has been placed at both levels. The final
outline is set at RTL freeze, at 62% utilization in the lanes.


The code
========

Field
-----

All arithmetic is in GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the primitive element alpha = 0x02. The
inverse of 0 is defined as 0, in the model and in the hardware, so that no
decoder needs a special case for it.

Positions and line syndromes
----------------------------

A codeword is an array Y[i][j] with row i and column j, both 0 to 127. Rows and
columns are both called lines. Inside a row, the bit of column j sits at
position p = 127 - j. Inside a column, the bit of row i sits at position
p = 127 - i. So index 0 of a line is its highest power, and a bit at position
p has the locator X = alpha^p.

For a line y, the syndrome S_k is the sum of alpha^(k p) over its set bits, for
k = 1, 3 and 5. Each syndrome is one byte. For example, a row with ones in
columns 0 and 127 only has S1 = alpha^127 + alpha^0.

Inner codes
-----------

The inner codes are three nested binary BCH codes, shortened from length 255
to 128:

.. list-table::
   :header-rows: 1

   * - Code
     - Corrects
     - Condition on a line
   * - C1
     - 1 error
     - S1 = 0
   * - C2
     - 2 errors
     - S1 = S3 = 0
   * - C3
     - 3 errors
     - S1 = S3 = S5 = 0

Every row and every column of a codeword is in C1. A row or column is not in
general in C2 or C3. Its S3 and S5 are protected by the outer codes instead.

Outer codes
-----------

The outer codes are Reed-Solomon codes over the same field, of length 128 and
narrow sense, with the roots alpha^1 to alpha^(2T). A vector v indexed by line
number k places v_k at RS position q = 127 - k, so its RS syndrome m is
R_m = sum over k of v_k alpha^(m (127 - k)).

.. list-table::
   :header-rows: 1

   * - Vector
     - Symbol k
     - Code
     - Roots
   * - S3 of the rows
     - S3(row k)
     - RS with T = 3
     - alpha^1 to alpha^6
   * - S5 of the rows
     - S5(row k)
     - RS with T = 2
     - alpha^1 to alpha^4
   * - S3 of the columns
     - S3(column k)
     - RS with T = 3
     - alpha^1 to alpha^6
   * - S5 of the columns
     - S5(column k)
     - RS with T = 2
     - alpha^1 to alpha^4

So at level 2 up to three rows (or columns) can have an unknown S3, and at
level 3 up to two can also have an unknown S5.

Encoder
-------

Every condition above is linear over GF(2) in the 16,384 bits, so a codeword is
any solution of one binary linear system. The reference model builds that
system (8 equations per syndrome byte, 2,208 in all), reduces it by Gaussian
elimination, scanning the bits from Y[127][127] down to Y[0][0], and places
information bits at the positions that did not become pivots. The encoder is
therefore systematic. The elimination in the reference model
(``python3 model/gen_cases.py``) finds 2,024 independent checks and 14,360
information bits, a rate of 0.876.

The count of 2,024 can be derived by hand. The row and column C1 conditions
form a product of two codes of dimension 120, so they give
16,384 - 120^2 = 1,984 checks. Most RS conditions follow from them. Summed
over the array, R_m of the row S3 vector equals the sum over j of
alpha^(3 (127 - j)) S_m(column j), so R_1, R_2 and R_4 vanish with the column
conditions. R_3 of the row S3 vector is R_3 of the column S3 vector, and R_5 of
each S3 vector is R_3 of the other axis' S5 vector. Five independent bytes
remain, 40 checks. With the scan order above the parity bits are rows 120 to
127, columns 120 to 127 of every other row, and 40 bits in rows 116 to 119.


Decoding
========

Passes
------

The decoder makes six passes over the whole array, in the order R1, C1, R2,
C2, R3, C3. R means every row, C every column, and the digit is the level L,
which is also the number of errors that a line decode can correct. Each pass
works on the array as the previous pass left it. The lines of one pass are
independent, so their order inside a pass does not change the result.

A pass at level L on one axis runs as follows:

1. If L is 2 or 3, the S3 vector of that axis is computed from the current
   array and RS-decoded with T = 3. If L is 3, the S5 vector is also decoded
   with T = 2. If a needed RS decode fails, the pass makes no correction at
   all and is recorded as failed.
2. For each line k, the decoder takes S1 of the line and, as S3 and S5, the RS
   error values e3_k and e5_k at index k (0 where the RS decode found no
   error). Level 1 uses S1 only. Note that e3_k equals S3 of the line plus the
   RS-corrected coset symbol, which is the syndrome of the line's own errors.
3. The BCH decode below either finds the error positions, whose bits are then
   flipped, or fails and leaves the line as it is.

For example, take a 2 x 2 block of errors at rows 83 and 96, columns 4 and 8.
R1 and C1 fail on all four lines, since each has two errors. At R2 the row S3
vector has errors at indices 83 and 96, both of value 0x7a, and the RS decode
finds them. Each of the two rows then decodes at level 2 with S1 = 0x56 and
S3 = 0x7a, and R2 flips all four bits. This is case 5 of the lane review cases.

BCH decode
----------

The decode of a line takes the level L and the syndromes S1, S3 and S5 and
gives a locator Lambda(x) = 1 + L1 x + L2 x^2 + L3 x^3, or fails. The rules
are the Peterson formulas with these cases:

.. list-table::
   :header-rows: 1

   * - Level
     - Condition
     - Locator
   * - 1
     - S1 = 0
     - 1 (no error)
   * - 1
     - S1 /= 0
     - 1 + S1 x
   * - 2
     - S1 = S3 = 0
     - 1 (no error)
   * - 2
     - S1 = 0, S3 /= 0
     - fail
   * - 2
     - Dt = S3 + S1^3 = 0
     - 1 + S1 x
   * - 2
     - Dt /= 0
     - 1 + S1 x + (Dt / S1) x^2
   * - 3
     - S1 = S3 = S5 = 0
     - 1 (no error)
   * - 3
     - Dt = S1^3 + S3 /= 0
     - L2 = (S1^2 S3 + S5) / Dt, L3 = Dt + S1 L2
   * - 3
     - Dt = 0, S1 /= 0 and S5 = S1^5
     - 1 + S1 x
   * - 3
     - Dt = 0 otherwise
     - fail

Let nu be the degree of Lambda (its highest nonzero coefficient). The roots are
the positions p from 0 to 127 with Lambda(alpha^(-p)) = 0. The decode succeeds
if and only if the number of roots equals nu, and the errors are then at the
line indices 127 - p. Otherwise it fails and nothing is flipped. A root at a
position from 128 to 254 lies outside the shortened line and counts as no
root. The RTL may find roots by any method, such as tables for the quadratic
and cubic, if the result is this one.

These rules give exactly a bounded-distance decoder. The model's self-test
compares them with a table of every pattern of up to L errors, for every input
at levels 1 and 2 and for about 10,000 inputs at level 3.

RS decode
---------

The RS decode takes R_1 to R_2T:

* If every R_m is zero, it succeeds with no error.
* Berlekamp-Massey gives the shortest LFSR Lambda(x) and its length Lr. If Lr
  is above T, the decode fails.
* The roots are the positions q from 0 to 127 with Lambda(alpha^(-q)) = 0. If
  their number differs from Lr, the decode fails.
* Otherwise there is an error at line index k = 127 - q for each root, of value
  Omega(alpha^(-q)) / Lambda'(alpha^(-q)), with
  Omega(x) = S(x) Lambda(x) mod x^(2T) and S(x) = R_1 + R_2 x + ... + R_2T x^(2T-1).
  Lambda' is the formal derivative, and a division by 0 gives 0.

Any correct Berlekamp-Massey variant gives the same list, because the roots and
Omega / Lambda' do not depend on the scaling of Lambda. An error value of 0 is
possible only in degenerate cases. It stays in the list and changes nothing.

Status
------

The lane reports an 11-bit status {uncorrectable, corrected[9:0]} with each
codeword:

* corrected is the number of bits flipped by all six passes, saturating at
  1,023. A decode that flips a bit back still counts both flips.
* uncorrectable is set if an RS decode needed by C3 failed, if a column decode
  in C3 failed, or if any row has S1 /= 0 after C3. The lane checks each row as
  it drains it.

A pass can flip at most 3 bits per line, so six passes could flip up to
128 x (1 + 1 + 2 + 2 + 3 + 3) = 1,536 bits, which is why the count saturates.

Limits of the decoder
---------------------

A level-1 decode of a line with two errors finds a wrong position in about half
of the cases, which adds a third error to the line. The outer codes then see
more damaged lines than they can take, so a small cluster can end
uncorrectable. For example, two 8-bit bursts along rows 30 and 31 over the
same columns 50 to 57 end uncorrectable (case 2 of the lane uncorrectable
cases), although 40 random errors are corrected in every lane random case. The
RTL must match this behaviour bit for bit. It is a property of the code and the
pass order, not an error.


Lane
====

A lane holds two codeword slots in four banks, a column syndrome accumulator,
D BCH decoder units, the outer RS decoders with their Horner syndrome
accumulators, and the correction lists. D is set in ``gccd_pkg`` and is 1. The
plan allowed 1 to 4 after a trial synthesis, and we took the value whose lane
comes nearest the plan's 29,000 cells: 40,602 cells at D = 1 (run synth-4),
45,228 at D = 2 (run synth-3) and about 53,400 at D = 4 (run synth-2), so
each decoder unit adds about 4,250 cells. The RTL still builds at D = 2 and 4,
and a note at the end of the schedule says how D = 4 differs.

Banks
-----

Bank word (r, c) holds row r, tile column c, that is columns 32c to 32c + 31
with word bit b for column 32c + b. It lives in bank (r / 32 + c) mod 4 at
address slot * 128 + r. Two kinds of read take one word from each bank:

.. list-table::
   :header-rows: 1

   * - Read
     - Words
     - Bank of each word
   * - row r
     - (r, c) for c = 0 to 3
     - (r / 32 + c) mod 4, address slot * 128 + r in all four
   * - slice (r0, c), r0 = 0 to 31
     - (r0 + 32m, c) for m = 0 to 3
     - (m + c) mod 4

For example, word (40, 2) is in bank 3 at address 40 of slot 0, and slice
(8, 1) reads rows 8, 40, 72 and 104 of tile column 1 from banks 1, 2, 3 and 0.
Every SRAM output goes straight into a capture register. A rotation after the
capture registers puts the four words in column or row order.

Pass schedule
-------------

One pass engine takes each codeword through its fill, R1, C1, R2, C2, R3 and
C3, and the drain follows when the top grants it. The engine moves to the
next pass only when all 128 lines of the current one have their results, so
every list entry of a pass exists before the next pass reads its word.

At D = 1, R1 is an ordinary row pass after the fill. A row pass reads one row
every 4 cycles, rows 0 to 127 in order. The row enters a delay line whose
first four stages give the syndrome front end the row's four 32-bit chunks,
one a cycle. The row stays in the delay line until its decode returns, so that
the decoder's positions can be turned into corrected bit values.

A column pass reads one slice a cycle, tile column by tile column. The
accumulator builds S1, S3 and S5 of the 32 columns of a tile column over its
32 slices and then hands them to the back end, one column a cycle, while the
next tile column streams in. The last slice of a tile column is held back
until the hand-off of the previous one has at most three columns left, which
costs a few cycles in each column pass.

Between passes the outer RS decoders solve the key equation. Their syndromes
are accumulated during the previous pass by Horner's rule in line order. We
accumulate the syndromes of the lines as read and those of their corrections
(the decoder's sums of X, X^3 and X^5) separately and add the two at the RS
decoder's input, which by linearity gives the syndromes of the corrected
lines. C1 builds the row S3 vector for R2, R2 the column S3 vector for C2, C2
the row S3 and S5 vectors for R3, and R3 the column S3 and S5 vectors for C3.
A row pass waits for the RS result before its first read. A column pass starts
reading at once and only holds its first hand-off, because the RS result is
needed only when the first columns are decoded.

The units have fixed latencies, and the delay line taps follow the two BCH
figures in ``gccd_pkg``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Latency (cycles)
   * - read issue to the bank access (request and SRAM input registers)
     - 2
   * - bank access to rotated data (SRAM output and capture register)
     - 2
   * - delay line stages 0 to 3, one chunk each
     - 4
   * - syndrome front end after the last chunk (BCH_SYNDROME_LATENCY)
     - 2
   * - RS error lookup, registered at the back-end input
     - 1
   * - BCH back end (BCH_DECODER_LATENCY)
     - 7
   * - RS syndromes final after the last result of a pass
     - 3
   * - RS decoder, start to done
     - 5T + 24 (39 at T = 3, 34 at T = 2)
   * - last drain read to near_drain, with the S1 check
     - 7

So a row read issued at cycle t has its result, and its per-row list entries,
at cycle t + 18. That is 16 cycles after its bank access, which meets the
16-cycle rule of the requirements. In a column pass a column's result comes
8 cycles after its hand-off.

The requirement is that a lane finishes every codeword within 352 + 3,072 / D
cycles from its first fill row at near_fill to its last drain row at
near_drain, 3,424 at D = 1. The table below counts from the first fill row
(cycle 0), with the drain granted as soon as the lane shows done:

.. list-table:: Lane schedule at D = 1
   :header-rows: 1

   * - Step
     - First cycle
     - Cycles
     - Made of
   * - fill
     - 0
     - 129
     - the edge register and 128 rows
   * - R1
     - 129
     - 528
     - a start cycle, 128 reads 4 cycles apart (509), 18 to the last result
   * - C1
     - 657
     - 179
     - a start cycle, 128 slice reads with 6 held cycles, the hand-off of the
       last tile column and its last result
   * - RS for R2
     - 836
     - 42
     - 3 for the syndromes to settle and 39 for the decoder
   * - R2
     - 878
     - 528
     - as R1
   * - C2
     - 1,406
     - 184
     - as C1, with the first hand-off held 5 cycles for the RS result
   * - RS for R3
     - 1,590
     - 42
     - as for R2 (the T = 2 decoder ends 5 cycles earlier)
   * - R3
     - 1,632
     - 528
     - as R1
   * - C3
     - 2,160
     - 184
     - as C2
   * - drain
     - 2,344
     - 139
     - done out and the grant back (4), 128 reads, 7 to near_drain

The last drain row leaves at cycle 2,482, so the lane takes 2,483 cycles
against 3,424, a margin of 941 cycles. The row passes take almost two thirds
of the time. The lane bench measures the longest time from a first fill row to
the last drain row in its workload run and prints it as ``FIGURE lane_cycles``
(2,483, the sum above), and D as ``FIGURE decoder_units``.

At D = 4 the schedule is tighter. R1 runs on the fill stream: each fill row is
written to the banks and fed to a front end in the same cycle, so R1 costs no
bank cycles of its own. The four front ends take every fourth row, so a row
pass reads a row a cycle, and the hand-off gives four columns a cycle. Every
pass then reads for about 128 cycles with every bank busy in every cycle,
which is why corrections are written through the next pass's reads and not
in cycles of their own. The budget there is 1,120 cycles. The record *First
synthesis and the choice of D* gives the lane cycles measured at D = 2 and 4
with the RTL of that time.

Correction write-back
---------------------

The banks use masked write-through. With A_WEN and A_REN both set and a bit
mask on A_BM, one access writes the masked bits and returns the merged word.
Each correction is written when the next pass that reads its word does so, so
no pass needs a bank cycle of its own for write-back. At D = 1 a row pass
leaves three bank cycles in four free, but we keep the one scheme for every D.

The lane keeps two lists:

.. list-table::
   :header-rows: 1

   * - List
     - Entries
     - Entry
     - Filled by
     - Written by
   * - per row
     - 3 per row
     - column[6:0], value, valid
     - a row pass, 16 cycles after the row's bank access
     - the next column pass, through its slice reads
   * - per column
     - 3 per column
     - row[6:0], value, valid
     - a column pass, once the tile column is decoded
     - the column pass after the next row pass

The lists work as follows:

* A row pass compares every column entry with the row it reads, flips the hits
  in the row data (XOR) and records the corrected bit as the entry's value. A
  row pass reads every row, so it records every valid entry, and one recorded
  flag per tile column is enough. The row pass sets the flags, and a tile
  column's new entries clear its flag.
* When a row's decode returns, the delayed row data give the values of the
  row's own corrections (the inverse of the bit at each found position), and
  these go into the per-row list.
* A column pass writes, in each slice access, the per-row entries of the
  previous row pass and the recorded per-column entries of the previous column
  pass. New column entries for tile column c replace the old ones only after
  all 32 slices of c were read, so the old entries are consumed by those
  reads.
* Where both lists hit one bit, the write merge takes the row entry's value,
  and the column entry is consumed by the same write. The row decode ran
  later, so its value is the newer one.
* The per-row list holds only the row's own corrections, never recorded column
  values.
* The drain applies the pending column entries of C3 to each row it sends.

So every read returns data with every earlier correction, and every decode sees
the array of the decoding rules above. Note that a correction reaches the bank
only at the next read of its word. For example, row 0 of R2 is read at cycle
879, and its four words are written when C2 reads slice 0 of each tile column,
from cycle 1,407 on, some 530 to 630 cycles later. The 16-cycle rule of the
requirements is met in its purpose, since no pass ever reads a stale word, and
the list entry itself is made within 16 cycles.

The lists hold 128 x 3 x 9 = 3,456 flops for each axis, and a hit register
for each column entry (384) makes the row compare a cycle ahead of its use.
With the delay line, the column syndrome sets and the capture and
pass-through registers, the lane synthesized to 13,115 registers at D = 1
(run synth-5).

Slots
-----

The lists and the banks belong to the lane, not to a slot. The second slot only
lets a fill go ahead while a finished codeword waits for its drain. The rules
are:

* A lane accepts a fill only while no pass runs, no drain runs and a slot is
  free.
* A lane starts the passes of a codeword only after every older codeword in it
  has drained.
* A drain has priority over a fill, and the top never overlaps the two on one
  lane.

Chaining
--------

The lanes of one side form a chain. Lane ports are named by edge: the near
edge faces the top and the far edge faces the outer lane. A fill enters at
near_fill with a hop count and is copied through the lane's input register to
far_fill with the hop count less one, if it was not for this lane. A drain from
the outer lane enters at far_drain, is registered and merged with the lane's
own drain onto near_drain. The two never meet, because the top grants one
drain at a time. Grants (near_ctl) pass outward the same way, and the lane
status (near_stat, far_stat) passes inward as a 4-bit vector indexed by hop.
Every lane input is registered at the edge and every output comes from a
register, so no wire crosses more than one lane width in a cycle and the four
lanes stay identical.


Top
===

Ingress and staging
-------------------

The ingress pairs two detector beats into one 128-bit row, with beat 2r giving
columns 0 to 63 of row r and beat 2r + 1 columns 64 to 127, and writes the row
to the four staging SRAMs in one cycle (32 bits each). The staging SRAMs hold
two codewords at addresses slot * 128 + r. A codeword must end with det_last
on beat 255. The framing rules are in *Homburg-GCCD interface*, section
Streams. A codeword with a framing error is decoded like any other and leaves
with framing_error set.

Dispatch
--------

Dispatch sends each staged codeword, in arrival order, as a fill burst of 128
consecutive rows to a lane that reports itself free. The west bus serves lane 1
at hop 0 and lane 0 at hop 1, and the east bus serves lane 2 at hop 0 and lane
3 at hop 1.

The lanes are tried in turn, starting from the lane after the one that took the
previous fill, and lane 0 comes first after a core reset. The first free lane
in that order takes the codeword. For example, codewords sent one at a time
into an idle block go to lanes 0, 1, 2, 3, 0 and so on, and a busy lane is
simply passed over. The choice shows at the ports as latency. An outer lane's
fill, status, grant and drain all pass through the registers of the inner lane,
so a codeword decoded in lane 0 or 3 leaves exactly 8 cycles later than the
same codeword decoded in lane 1 or 2. Codeword 0 of top_stream leaves its
last beat at dec 2,762 clk cycles after the edge that takes its last beat at
det through lane 0, and 2,754 through lane 1. The top bench's dispatch run
prints one less, because it reads its cycle count after the first edge and
before the second.

Collection and reorder
----------------------

Collection drains finished codewords into the four reorder SRAMs under these
rules:

* One drain at a time for the whole block, in strict arrival order.
* The next grant only after the last row of the previous drain (flagged on
  near_drain) has reached the top, because an outer lane's rows arrive one hop
  later than an inner lane's.
* A drain is granted only when no fill to that lane is in flight, and no fill
  starts to a lane whose drain is due. When both are possible, the due drain
  is served first. *Homburg-GCCD interface*, section Requests that meet, gives
  when a drain is due.
* A drain is granted only when a reorder slot is free.
* After a fill or drain to a lane, the top ignores that lane's status bits for
  16 cycles after the last row, because the status returns through registers.

The egress reads the reorder SRAMs and sends each row as two beats. The status
is sent on the last beat of the codeword as
{uncorrectable, framing_error, corrected[9:0], sequence[3:0]}, where sequence
is the arrival number of the codeword modulo 16, counted from reset.

Sustained rate
--------------

The staging and reorder SRAMs are single-port, and a fill or a drain takes all
four SRAMs of its group for 128 cycles and wins over the stream. A codeword
therefore costs the input side 256 beat cycles plus 128 cycles with det_ready
low, and the output side the same with the reorder reads stopped. The top
alone could carry one codeword per about 384 cycles.

At D = 1 the lanes are slower than that. A lane holds a codeword for at most
2,483 cycles (see Pass schedule), and under a steady stream the intervals
between codewords at the output repeat as 384, 256, 384 and 1,493 cycles, one
codeword per 629 cycles on average. The lanes therefore set the sustained
rate, 16,384 x 155 MHz / 629 = 4.0 Gbit/s of codeword bits, or 3.5 Gbit/s of
information bits. Both staging slots then stay full, and det_ready is low
until a lane takes the oldest staged codeword. At D = 2 the intervals repeat
as 384, 256, 384 and 655 cycles, and at D = 4 the top's 384 cycles set the
rate.

The bound that verification holds the block to comes from the lane's
requirement, not from the schedule. A lane may take 352 + 3,072 / D cycles for
a codeword (3,424 at D = 1), and the four lanes share the codewords, so the
sustained interval between codewords at the output must not exceed
3,424 / 4 = 856 cycles. Where four lanes would be faster than the top (at
D = 4, 1,120 / 4 = 280 cycles), the top's 384 cycles are the bound instead,
with 5% added for the fill and drain bursts that its two sides share.

Every lane must take its share. Dispatch gives each staged codeword to a free
lane, and a lane is not free while it decodes, so after an idle period the
first four codewords go one to each lane. Both staging slots can then fill
only with the sixth codeword. Until its last beat, a steady detector stream
sees det_ready low only around fill bursts, for at most 132 cycles each time.
A lane that never takes a fill leaves a staged codeword waiting for a whole
decode, so det_ready stays low for hundreds of cycles before the sixth
codeword, and the interval grows. In trials of the workload run on copies of
the RTL whose dispatch skips lane 3, or lanes 2 and 3, det_ready stayed low
for 1,240 and 1,624 cycles before the sixth codeword, and the interval was
930 and 1,058 cycles.

The top bench's workload run sends 24 codewords with dec_ready held at 1. The
first six fill the idle lanes and the staging slots, so the run takes the
mean interval between the last beats at the output over the last 16
codewords, four whole periods of the intervals above, and prints it as
``FIGURE codeword_interval``. It fails when that interval exceeds the bound
above, or when det_ready stays low for more than 132 cycles before the sixth
codeword has arrived. On the frozen RTL the run measured 629 cycles at D = 1
(run r12). The mean from the third to the eighth codeword, while the pipeline
fills, is printed apart as ``NOTE codeword_interval_fill`` (580 cycles), and
no bound is held against it.

Registers
---------

The APB3 registers (ID, CTRL, STATUS and four event counters) live in the pclk
domain. Core events reach the counters through handshakes. The register map is
in *Homburg-GCCD interface*, section Registers.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Setup / hold uncertainty
   * - clk
     - 6.45 ns (155 MHz)
     - 40 ns (25 MHz)
     - 0.2 / 0.05 ns
   * - pclk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 / 0.05 ns

clk and pclk are asynchronous to each other. Every signal between them passes
through ``gccd_sync`` and a handshake. In shift mode scan_en and test_mode are
1, both clocks run at 25 MHz, every clock gate is forced on through its test
enable, and the reset synchronizers pass rst_n and presetn straight through.
There is no capture mode in the sign-off set.

rst_n resets the core domain and presetn the APB domain. Each is asserted
asynchronously and released through a two-flop synchronizer
(``gccd_reset_sync``) in its own domain. Each end of a crossing is also reset
by a synchronized copy of the other domain's reset, so either reset clears any
handshake in flight and the counters. From release 1.3 the APB end sees rst_n
only through a synchronizer in pclk (section Reset crossing).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Alone, it also
   * - rst_n
     - lanes, staging, reorder, stream ports, the core end of every crossing
     - drops every codeword in flight, restarts the sequence number at 0 and
       clears the counters
   * - presetn
     - CTRL, the counters, the APB end of every crossing
     - leaves decoding running

The minimum length of either reset is 4 cycles of the slower of clk and pclk,
80 ns in func and 160 ns in shift. The other domain sees a reset through a
two-flop synchronizer, which can miss the first edge, so the reset must span
three edges of that clock to be caught for sure. We add one cycle of margin.
While a domain is in reset, including the two release cycles, no port of it
accepts a transfer: det_ready and dec_valid are 0 in the core domain and
apb_pready is 0 in the APB domain. The outcome of each reset at the ports is
given in *Homburg-GCCD interface*, section Resets.

The test-mode bypass of each reset synchronizer is a kit mux
(``gccd_test_mux``) that synthesis keeps as it is. The func mode's case
analysis on test_mode can then cut the bypass, so that only the synchronized
release is timed there. The core's copy of CTRL.hold_input passes through a
``gccd_sync`` that resets to hold, because a reset of the core domain alone
clears that copy while CTRL keeps its value. A copy that reset to 0 could let
det_ready rise for a few cycles before a hold that is still set came through.


Scan
====

The block has full scan, with clock gates in every lane. Each lane has four
chains (scan_in[3:0] and scan_out[3:0] on its north edge). The top has two
chains of its own, one for its clk flops (scan_in[16]) and one for its pclk
flops (scan_in[17]), so it has 4 x 4 + 2 = 18 scan inputs and 18 scan outputs.
Flops are swapped to scan flops after the floorplan and stitched by location
after a first global placement. In run place-3 the lane chains held 3,278 to
3,279 flops each, and the top's own chains 1,984 (clk) and 203 (pclk). A full
shift of a lane chain of about 3,300 flops at 25 MHz takes about 132 us. The
RTL declares the scan ports and ties the outputs to 0 until stitching.

Each scan output leaves through an AND gate with scan_en (sg13g2_and2_1, placed
at its pin), so scan_out reads 0 while scan_en is 0 and func mode has no path
to it. After a capture the first bit of each chain therefore appears once
scan_en is 1 again. The scan shift check (``make scan-LEVEL``) requires every
scan_out at 0 while scan_en is 0.


Timing budgets
==============

Stream and APB ports
--------------------

The detector stream has 2.6 ns of outside delay, the decoded stream 2.9 ns and
APB 9 ns. We read each as the budget of every port of its interface, so
det_ready has 2.6 ns of output delay and dec_ready 2.9 ns of input delay. Every
input is driven by sg13g2_buf_4 and every output sees 10 fF.

Lane ports
----------

Every ``near_*`` and ``far_*`` port of the lane has 3.0 ns of input or output
delay against clk in func. A hop between two lanes runs from a register in one
lane, across at most one lane width and a 40.32 um channel, to a register in
the next lane. After 0.2 ns of uncertainty, 6.25 ns of the 6.45 ns cycle are
left for the hop, about 3.1 ns a side. A budget of 3.0 ns outside leaves each
lane 3.25 ns for its own side.

The edge registers sit at the near edge, so the lane width of wire falls on
one side of each hop. Fill rows and grants cross the lane after their
register, on the output side. Drain rows and status from the outer lane cross
it before their register, on the input side. In the kit's slow Liberty,
sg13g2_sdfrbpq_1 has a clock-to-output of about 0.5 ns into 40 fF and a setup
of about 0.3 to 0.5 ns. The long side is that register or setup and at most
1.44 mm of buffered wire, which we expect at about 2.2 ns in all (estimate),
and the short side is a register and a pin buffer, under 1 ns. The channel
adds a few picoseconds. Note that the two sides' allowances together (6.5 ns)
exceed the 6.25 ns of the hop, so the lane's own checks do not prove a hop
alone. The flat timing run across the hierarchy does, with the real clock
skew between lanes (``make flat-timing``). On the layouts of commit a3c2e29
the worst hop between lanes had 4.336 ns of setup slack at the slow corner and
0.288 ns of hold slack at the fast corner, and neighbouring lanes' port
registers were clocked at most 0.128 ns apart (run r05).

Exceptions
----------

Each exception rests on a proof. The scan outputs need none, since scan_en
closes their gates in func mode.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Why it holds
   * - setup from ``scan_in[*]``
     - func
     - The RTL reads no ``scan_in`` bit, and the final netlist of each level
       is proved equal to its RTL with ``scan_en`` held at 0
       (``make equiv-final``), so no value on ``scan_in`` reaches an output
       or a macro pin in this mode. Hold stays timed.
   * - max delay, no hold, between clk and pclk
     - both
     - Every crossing goes through a two-flop synchronizer or a handshake
       qualified by one, which the sign-off command's crossing check proves
       on the netlist.
   * - max delay, no hold, from ``rst_n`` and ``presetn``
     - both
     - Each reset is asserted asynchronously and released through a
       synchronizer in each domain.

SRAM reads
----------

The SRAM's clock-to-output is 5.13 to 5.30 ns in the kit's slow SRAM Liberty,
so a read has about 0.4 to 0.5 ns left after derate, uncertainty and setup.
Every SRAM output therefore goes straight into a capture register at its pins,
with no logic in between, and SRAM inputs come straight from registers (at
most one 2:1 mux). The SRAM clock pins may be clocked up to 0.3 ns early.
Syndrome trees are cut into stages of at most about 10 XOR levels.


Floorplan
=========

The die is a strip of 6931.20 x 1540.14 um, a ratio of 4.50. From west to
east it holds lane 0, lane 1, the top region, lane 2 and lane 3. Lanes 2 and 3
are mirrored so that every near edge faces the top. This outline was sized
from the first synthesis at D = 1 and placed at both levels in run place-3.
It was kept at RTL freeze and is now fixed, since the sign-off configuration
of each level holds its width and height as goals.

RTL freeze
----------

The RTL was frozen at commit 0b70900, whose last change declared the row-list
ring as a packed array so that the sign-off RTL reader takes it as registers.
From there on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/`` with that reason.

Outline
-------

We size the lane first and fit the strip around it. The scan-swapped lane
netlist at D = 1 holds 1.324 mm2 of cells and SRAMs (record *First placement
of both levels*), so 62% utilization needs a lane core of
1.324 / 0.62 = 2.136 mm2. The strip adds these fixed sizes:

.. list-table::
   :header-rows: 1

   * - Part
     - Size (um)
   * - edge gaps at the west and east ends
     - 2 x 40.32
   * - lane channels, lane 0 to lane 1 and lane 2 to lane 3
     - 2 x 40.32
   * - top region
     - 1000.32
   * - north channel, die height over lane height
     - 41.58
   * - lane core margins
     - 4.80 at the sides, 3.78 at the top and bottom

For a lane of W x H um, the die is (4W + 1161.60) x (H + 41.58) um, and the
lane core, (W - 9.60) x (H - 7.56), must hold 2.136 mm2. A ratio of 4.5 then
gives W = 1442.40 and H = 1498.56 on the kit's placement grid, a die of
6931.20 x 1540.14 um and a lane core of 1432.80 x 1491.00 um (2.136 mm2). The
channels of 40.32 um are within the specification's 50 um. The lane is at
62.0% utilization after the floorplan and 64.5% after placement, and the top
at 87.4% with lanes and SRAMs included (run place-3).

Inside a lane
-------------

The four banks sit in the lane's corners, two along the north edge and two
along the south edge, with their pins towards the logic band (R0 at the
north, MX at the south) and a 40 um halo each. The band between them is
1491.00 - 2 x 118.78 = 1253.44 um tall, 1173.44 um between the halos, and the
two banks of one edge leave 1432.80 - 2 x 416.64 = 599.52 um between them.

The near ports are on the east edge and their far twins on the west edge at
the same heights, so a hop between neighbouring lanes runs straight across the
channel, and the mirrored lanes keep the heights. Each edge has 284 ports (132
for the fill, 141 for the drain, 3 for the grant and 8 for the status) on
Metal3 at a 2.94 um pitch, which take 832 um in the middle of the band. The
registers behind each group of edge ports are held to a strip along that
edge. clk, rst_n, scan_en, test_mode and the scan chains (12 ports) sit
mid-north between the north banks, on Metal2 at a 4.80 um pitch.

Top region
----------

The top region is 1000.32 um wide. The staging SRAMs are at its south edge and
the reorder SRAMs at its north edge, under the north channel. Each group is two
pairs, one either side of a pin channel at mid-edge. The two SRAMs of a pair
face each other across a 151.20 um channel that holds their input and capture
registers, and their backs face the logic band and the core's edge or the
north channel. With
20.16 um between each pair and the region's side, the pin channel is
1000.32 - 2 x 20.16 - 2 x 416.64 = 126.72 um wide, and each group is
2 x 118.78 + 151.20 = 388.76 um tall.

``det_*`` and scan_in enter mid-south (85 pins). ``dec_*``, ``apb_*``, clk,
pclk, rst_n, presetn, scan_en, test_mode and scan_out leave mid-north (188
pins). The pins alternate between Metal2 and Metal4 at a 0.96 um pitch, so
neighbours on one layer stand 1.92 um apart. The south pins take 81 um of the
126.72 um channel. The north pins take 180 um, more than the channel between
the reorder pairs, but they land on the north channel, which keeps the SRAMs
37.80 um from the die edge. No pins are on the short edges.

North channel
-------------

The lanes stand on the core's south edge, the reorder SRAMs end at the lanes'
height, and the die is 41.58 um taller than the lanes. This leaves nine rows
(34.02 um) of standard cells along the north edge, above the lanes and inside
the core. The
channel carries clk, rst_n, scan_en, test_mode and the lane scan chains to each
lane's north-edge ports, with the top's buffers in it. The top's clock tree
balances the longer route to the outer lanes.

Layers
------

Signals are routed on Metal2 to Metal5, within the specification's Metal1 to
Metal5, and Metal1 carries the rails and the cells' own pins. The power grid
uses Metal5 and TopMetal1. TopMetal2 belongs to the chip and the block draws
none.


Power grid
==========

Metal1 and Metal5 both run horizontally in this kit, so each level has a full
grid of its own:

* Metal1 rails along the standard-cell rows.
* Vertical TopMetal1 straps, 2.20 um wide, with via stacks down to the rails.
  In the lane they stand at a 37.80 um pitch, half the platform's, because the
  rails between straps set the worst static drop. The top keeps the
  platform's 75.60 um.
* Horizontal Metal5 straps, 1.80 um wide at a 30.24 um pitch in the lane, which
  tie the TopMetal1 straps together and cross the SRAMs' Metal4 supply stripes
  (VDD, VDDARRAY, VSS). They lie mid-row, because a strap over a rail of the
  other net would block that rail's via stacks.

A lane's supply pins are its TopMetal1 straps and the ends of its Metal5 straps
at its east and west edges. The top draws the same Metal5 straps across each
edge gap, lane channel and the top region, so they meet the lanes' strap ends
and each supply net is one piece at the top. Each edge gap and lane channel
also gets a TopMetal1 strap of each net for the joins to land on. The chip
feeds every TopMetal1 strap from TopMetal2.

The static IR budget of 2% per rail is shared between the levels, since their
drops add, with 1% (10.8 mV at 1.08 V) in the lane and 1% in the top. The grid
and IR runs of sign-off measure the drop at each level. They have not run on
this outline yet.


Spare cells
===========

The ECO design carries spare cells, so that a functional fix after tape-out
can be made in the metal masks alone. The kit-update ECO of each level adds
them (``eco/spares.tcl``), in clusters on a grid over the lane's core and over
the top region. The frozen design has none.

Cluster
-------

A small fix in this design is most likely a missed condition or a wrong
polarity in a control path, such as a pass start, a write-back enable or a
dispatch grant, and now and then one more state bit or pipeline stage. Every
cluster holds the same mix, all of it allowed in the updated kit:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a state bit or pipeline stage with asynchronous reset, as the scan
       twin of the design's own flops, so it can join a chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - terms and polarity
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to an enable or a clear
   * - ``sg13g2_mux2_2``
     - 1
     - a select (``sg13g2_mux2_1`` is banned in the updated kit)
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_buf_1``
     - 1 each
     - a gate of either sense, and a buffer
   * - ``sg13g2_tielo``
     - 5
     - tie cells for the 34 inputs

That is 14 spare cells and 5 tie cells, 266.7 um2 a cluster. Every input is
tied low through a tie cell, the flops' CLK, RESET_B, D, SCD and SCE
included, and no tie cell takes more than 8 inputs, the fanout limit of the
kit's Liberty. Every output is left open. With its clock tied low and its
reset held, a spare flop is no sink of the clock tree and no stage of a scan
chain. The spares and their tie nets are marked dont_touch, so the ECO's
repair leaves them alone.

Reach and grid
--------------

A spare that a fix takes into use must drive its load from where it stands,
within the cycle and without a buffer, since a buffer would need another
spare. We hold its output slew to 1.0 ns at the slow corner, against the
Liberty's limit of 2.51 ns and the 2.0 ns that the ECO's repair allows with
its 20% margin. The weakest output of the mix is the rising output of
``sg13g2_o21ai_1``. The kit's slow Liberty gives these loads at 1.0 ns, with
0.33 ns at the input:

.. list-table::
   :header-rows: 1

   * - Cell
     - Load at 1.0 ns output slew (fF)
   * - ``sg13g2_o21ai_1``
     - 64.9
   * - ``sg13g2_a21oi_1``
     - 76.3
   * - ``sg13g2_nor2_1``
     - 77.6
   * - ``sg13g2_nand2_1``
     - 108.9
   * - ``sg13g2_inv_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``,
       ``sg13g2_buf_1``, ``sg13g2_sdfrbpq_1`` (Q)
     - 158 to 159
   * - ``sg13g2_mux2_2``
     - 315.1

The wire takes the rest. The flow platform's layer values with the ECO's
12% more capacitance give 0.189, 0.205, 0.186 and 0.096 fF/um on Metal2 to
Metal5, and we take the worst, Metal3. With one load of 4.8 fF (the largest
input of the mix, a flop's RESET_B), a spare reaches
(64.9 - 4.8) / 0.205 = 293 um of route. The wire's resistance hardly
counts, since 293 um of Metal2 at 2.54 ohm/um add about 26 ps to the cell's
0.92 ns. A spare and its wire therefore take under 1 ns of the 6.45 ns
cycle. With 1.0 ns at its input the OAI21 allows 57.6 fF and reaches 258 um,
which the denser clusters at the control logic cover.

The farthest point of a grid cell lies half of both pitches from its
cluster. Legalization among the locked cells spreads a cluster by up to
about 60 um, so we keep 70 um of the reach for the spread, and the two half
pitches must stay within 223 um. The lane's 63,215 cells call for about 630
spares at 1%. A grid of 7 x 7 (204.69 x 212.76 um, 209 um of half pitches)
meets both. The top's own 15,927 cells would call for about 11 clusters, but
the top region is 1000.32 x 1530.90 um, so there the reach sets the grid,
5 x 7 (200.06 x 218.70 um). A grid point on an SRAM or its halo moves to the
nearest free place outside, and one that then lands within a third of the
pitch of another is dropped. A design cell that is still out of reach gets
a cluster of its own, which neither level needed.

Near the control logic that a fix would most likely touch, four more
clusters stand a quarter of the pitch from the middle of the module's
registers, which halves the pitch there. In the lane this is the lane
control (``u_ctrl``, the pass scheduler and the write-back control). At the
top it is dispatch (``u_dispatch``), collection and reorder (``u_collect``)
and the APB registers (``u_apb_regs``). The top's clusters stay in the top
region and never lie over a lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Tie cells
     - Area (um2)
     - Spares per cell of the level
   * - ``gccd_lane``
     - 53 (49 on the grid, 4 at the lane control)
     - 742
     - 265
     - 14,136
     - 1.2%
   * - ``gccd``
     - 39 (27 on the grid, 12 at the control modules)
     - 546
     - 195
     - 10,402
     - 3.4%

The top's spares stand at 3.4% of its own cells because the reach, not the
count, sets its grid. Counted over the whole decoder, the top with its four
lanes, the 3,514 spares are 1.3% of the standard cells. The ECO lane's
utilization with its spares is 70.7% (run r09), within the ECO's bound of
72%. The top's spares take 0.1% of its core.

``make spares-LEVEL`` holds each ECO layout to the plan that its ECO writes
(``spares_plan.txt`` in the level's ECO folder), and the plan to the mix and
cluster counts of this section. Every cluster must have its
mix, every spare must lie within 70 um of its cluster's point, every input
must be on a tie cell of its own cluster with at most 8 inputs, every output
must be unread, no spare may sit on a clock net or have a scan enable that a
tie cell does not hold, and every cell of the design in the region must have
a whole cluster within 293 um. ``make spares-selftest`` shows the check
failing on copies of the ECO lane with a spare missing and with a spare's
output wired into the design, and on a plan whose cluster lacks its AOI21.


Metal fix
=========

Releases 1.2 and 1.3 change the ECO top in its metal masks alone. Release 1.2
adds STATUS[1] ``uncorrectable_seen`` and moves ID's version from 0x01 to
0x02, as *Homburg-GCCD interface* gives for both revisions. Release 1.3 keeps
rst_n from clearing at once any register that an APB read returns (section
Reset crossing below). The lanes, the frozen design and the kit-update ECO
stay as they are. The RTL changes are patches (``eco/metal_fix/rtl.patch``,
then ``eco/metal_fix/reset.patch``) that make applies to a copy of the RTL,
and the patched RTL is synthesised again, so that the sign-off's equivalence
check proves the fixed netlist against it. One metal fix of the ECO top
carries both, so release 1.3's masks replace release 1.2's, and the base
layers and the masks from Via4 up are release 1.1's in both.

Logic
-----

The RTL gives the bit its own register in ``gccd_apb_regs``, set where the
counters take a nonzero UNCORRECTABLE count and cleared by a write of 1 to
STATUS, the set winning. In gates it needs one flop and 19 gates, built from
nets that the ECO top already has (``eco/metal_fix/logic.txt``):

.. list-table::
   :header-rows: 1

   * - Term
     - Gates
     - From
   * - STATUS address
     - INV, NOR2
     - ``paddr[3]`` after its input buffer, and the decode of
       ``paddr[11:4]`` and ``paddr[2:0]`` all 0, which the ID read has
   * - STATUS writable
     - NAND2, AND2
     - ``pwrite`` and the STATUS address, into the error flag's D
   * - clear
     - BUF, NAND2, OR2, MUX2
     - ``pwdata[1]`` (which had no load and gets its own input buffer),
       the address, and the completed write that CTRL's enable has. The
       MUX2, with its select tied low, carries the term 400 um south
   * - set
     - NOR2, NOR2, NAND2
     - the four held UNCORRECTABLE bits of ``u_event_sync``
   * - sticky bit
     - AND2, OR2, MUX2, scan flop
     - the counters' update selects between keep and set-or-keep, as it
       selects the counters' next value, so the held count crosses only
       through that mux, under the same qualified scheme
   * - STATUS read
     - A21OI, NOR2, MUX2
     - ``psel``, ``pwrite`` and the address select the bit into
       ``prdata[1]``'s D
   * - version 0x02
     - MUX2, OR2
     - the ID read term clears ``prdata[8]``'s D and sets ``prdata[9]``'s

The flop takes the nearest pclk leaf of the tree that has room under the
fanout limit of 8 (``clknet_leaf_0_pclk``), the counters' reset
(``counter_rst_n``), and the scan enable of its chain neighbours. It joins the
pclk chain (``scan_in[17]``) between ``corrected_bits[0]`` and
``prdata[8]``, the link that adds the least wire, so that chain grows from 203
to 204 flops.

Spares
------

``scripts/metal_fix_plan.py`` chooses the spares by query on the ECO top's
final layout. It places each gate on the free spare of its cell that lies
nearest the nets it joins, then moves gates one at a time while that lowers
the longest join, and writes ``eco/metal_fix/connections.txt``, which make
holds equal to the query's result. A join is an output's farthest load, or an
input's nearest pin on its net of the design. The decode lies at the north
edge and the read data 400 um south of it, so the fix uses six clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares in use
     - Longest join (um)
   * - ``spare_26`` (north edge, at the decode)
     - INV, NOR2, 2 NAND2, AND2, BUF, A21OI, OR2
     - 235
   * - ``spare_23`` (midway)
     - MUX2, NOR2
     - 233
   * - ``spare_18``, ``spare_34`` (at the read data and held counts)
     - scan flop, 2 MUX2, AND2, OR2, 2 NOR2, NAND2, INV
     - 156
   * - ``spare_32`` (at the crossing)
     - 2 INV
     - 104
   * - ``spare_19``
     - MUX2, OR2
     - 133

.. figure:: gccd_metal_fix.png

   The fix in the top region north of 860 um: its 23 spares (green) among the
   other spares (red, tie cells orange), and the wires that it adds or routes
   again (white), from the pwdata[1] pin and the reset synchronizers at the
   north edge down to the read data and the crossing. Drawn by
   ``make metal-fix-map`` from run r12's layouts. The SRAM pairs are blue.

Every join is within the reach of 293 um. The router found no access point
on the outputs of four spares, which wires of the ECO's routing cover
(``spare_26_inv_1_1``, ``spare_26_nor2_1_1``, ``spare_23_or2_1_0`` and
``spare_23_buf_1_0``), so the query leaves them out.

Masks
-----

No cell is added, removed or moved, so the base layers are unchanged. Only
the nets that the fix changes are routed, on Metal1 to Metal4, while every
other wire is held as special wiring that the router must leave alone
(``scripts/metal_fix_route.py``). A net that only gains pins keeps its wires,
and its new pins are routed as a branch from one of its pins. A net that loses
a pin, such as a spare's tie net or a D net that now goes through a gate, is
routed again whole. The layout then holds the old wires with the new ones
spliced in.

.. list-table::
   :header-rows: 1

   * - Masks
     - State
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
     - changed
   * - Via4, Metal5
     - changed in release 1.3 on one net, ``net4334``
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged, held by the sign-off's ``[frozen] layers``
   * - every layer below Metal1
     - unchanged, held by ``[frozen] keep = base_layers``

Metal4 changes because ``apb_pwdata[1]``'s pin is on Metal4, and Metal1
because the spares' tie connections come off. Four of the nets that the fix
joins run partly on Metal5 (the ID read term, the fourth held count, the pclk
leaf and the counters' reset), which is why they keep their wires and take
branches: routed whole they would have moved Metal5 and Via4 as well. Release
1.3 could not avoid that for ``net4334``, a trunk of the crossing's reset tree.
Three held flops hang on it directly and must leave it, and a net that loses
pins is routed again whole, so its one Metal5 segment and Via4 go. Trimming the
old wires back to the remaining pins would have kept both masks, which the
route step does not do.

Reset crossing
--------------

Up to release 1.2, ``u_apb_cross_reset_sync`` took rst_n && presetn as its
asynchronous reset, so its output, the counters' clear, fell at once with
rst_n. pclk runs on through a core reset and ``apb_prdata`` loads the
addressed register at every pclk edge, so rst_n falling just before an edge
could tear a counter read, each bit taking the old value or 0 on its own. The
crossing's held totals had the same fault: rst_n cleared them at once while
the APB side might be adding them.

In release 1.3 the synchronizer's flops are cleared by presetn alone, and its
first stage takes rst_n as data. The counters, ``uncorrectable_seen`` and the
crossing's APB end are then cleared just after the second pclk edge that sees
rst_n low, and change only just after pclk edges, so a read always samples a
settled value. presetn still clears them at once, while no APB transfer can
complete. The held totals lose their reset and change only when the core side
sends, which the handshake keeps apart from the APB side's update. rst_n
still clears the core end's request and pending totals at once. A request that
this turns over is seen by the APB side no earlier than rst_n itself, so the
update it starts falls no earlier than the pclk edge that clears the counters,
and its sum is never read. Every other register that one domain's reset clears
and the other domain reads passes into it through a two-flop synchronizer:
CTRL.hold_input into clk, the core reset into STATUS.core_active, and the
crossing's request and acknowledge.

In gates the change moves three pins of the synchronizer (both clears to
presetn after its input buffer, the first stage's D to rst_n after its
buffer) and takes three spare inverters, left on their tie cells, to hold the
held totals' RESET_B pins high, eight or fewer each. One buffer of the old
reset tree drove held flops alone, so its input moves instead of its loads.
The inverters are in clusters ``spare_32`` and ``spare_34``, at the crossing,
with their longest join 104 um.

The proof ``make prove-reset-crossing`` checks the top, with its datapath
units as black boxes and pclk, clk, rst_n and presetn as independent inputs,
for two properties: every register that an APB read returns, and the
crossing's APB end, changes only at a pclk edge while presetn is high, and the
totals that the counters add stay still while they are added. It assumes
only that rst_n stays low across two rising pclk edges, which the minimum
reset length of *Homburg-GCCD interface*, section Resets, more than gives. A
shorter pulse could clear the core end without the APB end, and a new send
could then change the totals during an update. The proof is unbounded (PDR),
and a bounded search to 48 steps finds nothing either.
``make prove-reset-crossing-base`` runs the same proof on release 1.2's RTL,
which must fail. It does, with a counter cleared between two pclk edges at
step 17. Each failing property stands for a torn read, since the zero-delay
model cannot tear a bit itself.

``make clear-timing-metal-fix`` times the new pclk paths from the
synchronizer through the counters' clear pins into the read data, which the
timer leaves out by default (setup +14.714 ns at the slow corner, hold
+0.569 ns at the fast one, on the flow's extraction).

Findings for the next base revision: a spare whose output lies under other
nets' wires is of no use to a metal fix, so the ECO's router should keep the
spares' output pins clear. An input port that the design leaves unread has no
input buffer, which a fix that reads it must take from a cluster. And a fix
that joins two places 400 um apart needs a relay, since the reach is 293 um.


Verification
============

The specification and the bit-exact reference model come before the RTL. The
model (``model/gccd_model.py``) holds the field, the encoder, the error
injection, the decoder and the status. Its generator writes the test vectors
below, and the benches read them. The lane bench checks every output row and
status bit against the expected words. The top bench, written from this
specification by an engineer other than the RTL's author, drives the streams
and APB, checks every codeword and status, and runs a sustained workload that
measures the rate and gives the activity for power.

Each bench run is chosen with a plusarg (+test=NAME):

.. list-table::
   :header-rows: 1

   * - Bench
     - Run
     - What it does
   * - lane
     - workload
     - lane_random at the sustained rate, every drain granted at once and the
       next fill offered as soon as the lane is free. Prints
       ``FIGURE lane_cycles`` and ``FIGURE decoder_units``.
   * - lane
     - cases (+case=NAME)
     - the codewords of one lane case file at the sustained rate
   * - lane
     - model
     - 24 more codewords from the bench's own decoder model, after the model
       agrees with every case of the file
   * - lane
     - lists
     - 46 directed codewords back to back: every column corrected by C1 in
       each row quarter, 2 x 3 blocks corrected by C2 across a tile column,
       C2 corrections that R3's outer decode depends on, and the five
       cube-root cases of a level-3 decode
   * - lane
     - slots
     - a grant while passes run, a second fill while a finished codeword
       waits, and a late grant
   * - lane
     - reset
     - rst_n at random points of fills, passes and drains, with one or two
       codewords held
   * - lane
     - hops
     - fills, grants, drains and status of the outer lanes through this one
   * - top
     - workload
     - 24 codewords of top_stream at the sustained rate. Prints
       ``FIGURE codeword_interval`` and fails above the bound of section
       Sustained rate, or when det_ready stalls beyond a fill burst before
       the sixth codeword has arrived. Gives the activity for power.
   * - top
     - backpressure
     - dec_ready low for long stretches while the block is full
   * - top
     - drains
     - every lane and both reorder slots full, then drained back to back.
       Codewords 1 to 4 must leave within 4 x 384 cycles, 256 beats and a
       128-cycle drain each.
   * - top
     - framing
     - early and missing det_last
   * - top
     - apb
     - the register map, the access outcomes and hold_input
   * - top
     - reset_core, reset_apb
     - each reset alone in mid-traffic, with counter and APB checks after the
       release
   * - top
     - reset_both
     - both resets from a random state, then each reset at many phases of a
       counter handshake
   * - top
     - random
     - random traffic with framing errors, stalls and register reads
   * - top
     - lanes (+seed=N)
     - two rounds of 16 codewords, with seeds N and N + 1, whose errors are
       aimed at one outer decode each (two or three rows fixed at R2 or
       columns at C2, level-3 lines with one or two errors in the S5 vector,
       and blocks that give columns two list entries), taken by the lanes in
       turn, so that each lane gets all eight kinds. The error lines step by
       37 from a random start, so that the outer errors move over every line
       index. With N = 14 the run catches top mutants 13 and 30 (lane 1's
       outer RS decoders) and 97 and 103 (lane 1's column lists). With N = 13
       mutant 13 survived.
   * - top
     - test_mode
     - resets with test_mode high, where the synchronizers are bypassed, so
       apb_pready rises with presetn and det_ready at the third clk edge
   * - top
     - dispatch
     - five codewords one at a time into an idle block, which go to lanes 0,
       1, 2, 3 and 0. Each must leave 8 cycles later from lane 0 or 3 than
       from lane 1 or 2. Then reads timed from the release of a reset:
       STATUS must read 0 at the second pclk edge after rst_n and 1 at the
       fifth, and a codeword whose last beat is taken just after presetn must
       not show in CODEWORDS_IN at the fifth pclk edge, and must show by the
       seventeenth. The sign-off command allows a bench 12 runs, so the two
       share one.

The fill rule of sections Slots and Dispatch is asserted at every lane in
every run of the top bench. The checker (``tb/gccd_fill_rule.sv``) is bound
into each ``gccd_lane`` and watches its near port. A row for the lane enters
its fill register one cycle after it shows at near_fill with hop 0, and the
lane's free flag of that cycle shows on near_stat_free[0] one cycle later
still, so the checker judges each row two cycles after the port against that
flag. It fails when a burst of 128 rows has a gap, when a first row comes
inside a burst or a later row outside one, and when a burst starts while the
lane is not free. The sign-off command allows no bench to reach inside the
design, so its bench runs leave the checker out, and ``make fill-rule`` runs
the twelve runs with it (in CI and in ``make signoff``, 41 s). Two sign-off
faults show it failing on broken dispatch. ``fill_gap`` pauses every burst
for one cycle after row 63, which all twelve runs catch with ``no fill row``.
``fill_busy_lane`` starts a fill while no lane is fillable, and eight runs
catch it with ``fill started ... while the lane was not free`` before the
bench sees anything wrong. The other four never fill into a busy lane.

Test vectors
------------

The vectors are in ``tests/cases/`` and are regenerated by
``python3 model/gen_cases.py``. Every file begins with one comment line that
names the generator (``#`` in the text files, ``//`` in the memory files).
Readers skip lines that start with ``#``.

``bch_decode.txt`` holds one BCH decode a line as lowercase hex fields
separated by one space, ``L S1 S3 S5 FAIL COUNT I0 I1 I2``. L, FAIL and COUNT
have one digit and the others two. I0 to I2 are the line indices k = 127 - p of
the errors, ascending, with unused ones 00. At level 1 the S3 and S5 fields
must be ignored, and at level 2 the S5 field.

``rs_decode_t3.txt`` and ``rs_decode_t2.txt`` hold
``R1 .. R2T FAIL COUNT I0 V0 I1 V1 ...`` with T pairs of index and value,
ascending by index, unused pairs 00 00.

The lane and top cases are ``NAME.mem`` files for ``$readmemh`` with 128-bit
words (32 hex digits, bit 127 first). Word 0 is the number of codewords N. The
257 words of codeword n start at word 1 + 257n: 128 received rows (bit j is
column j), 128 expected output rows, and the expected lane status
{uncorrectable, corrected[9:0]} in bits [10:0]. Each ``NAME.mem`` has a
``NAME.txt`` with one line per codeword that names the injected errors, the
flips per pass and the expected status.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Count
   * - bch_decode.txt
     - 0 to 6 errors at each level, errors outside the shortened line, random
       and degenerate syndromes, every branch of the BCH rules
     - 27,060
   * - rs_decode_t3.txt
     - 0 to 6 errors, errors outside the vector, random syndromes
     - 6,610
   * - rs_decode_t2.txt
     - 0 to 5 errors, errors outside the vector, random syndromes
     - 5,310
   * - lane_random.mem
     - 0 to 40 random errors, all corrected
     - 8
   * - lane_burst.mem
     - bursts along rows and columns, across tile boundaries
     - 8
   * - lane_review.mem
     - review cases R3, R6 and R7
     - 9
   * - lane_uncorrectable.mem
     - patterns that end with uncorrectable = 1
     - 6
   * - top_stream.mem
     - a stream with five error-free codewords and one uncorrectable one
     - 12

The counts are those written by ``python3 model/gen_cases.py``. The generator
checks each case before it writes it. A review case must show its effect in
the model's per-pass flips (for R3, a bit that C1 flips wrongly and R2 flips
back), and the R7 cases put corrections on the words that the next pass reads
first, at every pass boundary from R1 to the drain. The model's self-test
(``python3 model/test_model.py``) compares the decoders with brute-force
searches, checks the encoder against every condition, and decodes every vector
file again.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic at each level, and it gives up its own proof of a mutant
after about a minute. A survivor that no port can show therefore stays a
survivor there. The table below gives, for each survivor of the frozen RTL,
the bench run that now catches it, the proof that it changes nothing at the
ports.

The proofs are run by ``python3 tb/formal/prove_mutants.py``, which builds
each mutant as a changed copy of its module in the build folder. A miter holds
the copy beside the unchanged module, started from zeros with both in reset,
and the proof shows that its output never rises. Where the two copies part
inside and meet again at the ports, the mutant's register is built as a shadow
into one copy and checked, by k-induction or PDR, at every place where it is
used. A proof at the ports of the module that holds the mutant holds for the
lane and the top. Two of the proofs leave out an output that the lane reads
only under a condition, as the table says.

A mutant of a reset needs the resets as they are. Its proof keeps every clock
and asynchronous reset of the lane, so that a reset can begin and end between
two clock edges, and takes the kit's clock gates and reset mux as their
behaviour, with the SRAMs left open. Signals that the proof does not depend on
are cut loose and take any value.

Two mutants rest on a property of the whole lane's control (lane 97 and the
lane's part of top 20). Those proofs keep the lane's control with every clock
edge and reset, cut the data path loose, and prove the property together with
invariants of the pass schedule by k-induction. Their only assumption on the
lane's ports is the fill rule of sections Slots and Dispatch: a fill is a
burst of 128 rows in consecutive cycles, and its first row comes only while
the lane reports itself free. That rule is the top's. It is asserted in
every run of the top bench (section Verification), and the fill rule proof
below shows that the top keeps it. The lane 97 proof also assumes that a decode
at level L finds at most L errors, which the script proves on the decoder
alone.

The fill rule proof takes dispatch, collection and the edge registers
(gccd_lane_ports) of the four lanes, wired as in the top and reset in the
first cycle. The staging slots, the egress and everything that the lanes send
back are free inputs, with one assumption. A lane's free flag (own_free) falls
only in the cycle after the lane took a fill row or a grant. A second proof
shows this on the lane control from any state, because while the flag is up,
only a fill row or a grant can set one of the registers that clear it. The
rule is checked at every lane's fill_valid, fill_first and own_free, with the
rows still due counted as the lane proofs count them. K-induction closes over
24 cycles with invariants that tie that count to the row number in the lane's
fill register, keep a lane busy in collection while its rows are on their way,
and give a lane that collection holds quiet nothing on its way and a status
from after its last fill row or grant. The entry fill_rule_gap runs it by BMC with the pause
of the sign-off fault fill_gap and finds the gap at lane 1 in cycle 74. In a
trial of the two sign-off faults with this proof as their test (run r08), the
induction found a counterexample under fill_busy_lane and ended undecided
under fill_gap, so the faults run ``make fill-rule`` instead.

The script also runs ten checks that must find a difference, so that each
kind of proof is seen to fail: the shadows of lane 90 and top 100 with a real
fault, top 99 with a reset shorter than a clock cycle, top 20 at its module's
ports with any inputs, the lane property of top 20 widened to the two cycles
before a clear, the lane proof of lane 97 started from any state, the shadow
of lane 97 built for entry 0 of column 102 and run from reset, the decoder
bound of lane 97 set one lower, the fill rule with the pause of fill_gap, which
finds the gap at lane 1 in cycle 74, and the lane's free flag claimed to fall
only after a grant. On the frozen RTL ``make prove-mutants`` printed
``21 passed, 0 failed`` in 11 minutes (675 s, beside sign-off runs).

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Covered by
   * - lane 18
     - bit 2 of entry 89 of the third locator's index table inverted
     - proof. Entry 89 is alpha^241, outside the shortened line, so the
       locator already fails the decode and the mutant changes only an index
       at or above out_count. The lane writes an index only into a list entry
       below the count.
   * - lane 90
     - tap_shift of u_rs_decoder5 also set in steps 1 to 9
     - proof. The extra taps are read only where they hold the spare place
       of the syndrome ring, which is 0.
   * - lane 97
     - entry 2 of column 102 records its value on a miss
     - proof. The value of an entry is read only into the slice write of its
       tile column, and only while the entry's hit and the recorded flag of
       that tile column are both set. A column list gets a third entry only
       from a level-3 column decode, that is in C3, and C3 clears the
       recorded flag of tile column 3 with its first result there. C1 of the
       next codeword decodes column 102 again, with at most one entry,
       before R2 sets the flag, so the hit of entry 2 never meets the flag
       and the entry's value reaches no bank in the design or the mutant.
       The proof takes the lane in func mode (scan_en at 0) with a reset in
       the first cycle, every clock gate and asynchronous reset as they are,
       and every port free but for the fill rule of section Dispatch: a fill
       is a burst of 128 consecutive rows, whose first row comes only while
       the lane reports itself free. The back end's results, the outer
       decoders' results and the row data are cut loose, and a decode at
       level L is assumed to find at most L errors, which the script proves
       on the decoder alone (by k-induction, with the level passed through
       as its tag). A shadow of the mutant's register is checked at every
       read, together with 26 invariants of the pass engine, the read
       pipeline, the column hand-off, fills, drains, slots and the lists,
       and k-induction closes over one clock edge. One invariant, for
       example, is that the results of a column pass come in column order,
       so the 103rd result of C1 is column 102. The invariants are written
       for D = 1, and elaboration stops at any other D. Two checks must
       fail. The first starts the same proof from any state. The second
       builds the shadow for entry 0 of column 102, whose value does reach a
       bank, and runs one codeword from a reset by BMC with one clock edge a
       step. There each clock-gated register is loaded through its gate's
       enable, and the shadow is checked only at slice writes. The RS
       decoders' done is kept, which fixes the pass schedule. The check finds
       the difference at cycle 1514. C1 writes the entry, R2 records its bit,
       and the slice write of tile column 3 in C2 takes the recorded bit in
       the design and the old value in the mutant.
   * - lane 100
     - step_clear of u_delta_syndromes3 without reset
     - proof. After a reset the step is 0, so a stale clear can only clear
       syndromes that are already 0.
   * - top 16
     - the crossing copy of a reset released one pclk edge early
     - the dispatch run, its reads after a reset. After presetn the APB end of the event
       crossing leaves reset one pclk edge sooner, so a codeword taken just
       after the release reaches CODEWORDS_IN at the fourth pclk edge instead
       of the fifth, which *Homburg-GCCD interface*, section Resets, rules
       out.
   * - top 18
     - dispatch's turn kept to lanes 0 and 1
     - the dispatch run. The third and fourth codewords go to lanes 0 and 1
       instead of 2 and 3, so the third leaves 8 cycles later and the fourth
       8 cycles sooner than the order in section Dispatch gives.
   * - top 20
     - a clear in the same cycle as a step of u_lane2.u_delta_syndromes5
       drops the step
     - proof, at the module's ports and in the lane. The miter shows the
       mutant equal to the design when a step never comes in the cycle of a
       clear, and different when it may. The lane proof shows that a clear
       and a correction step (vector_clear and delta_valid) never meet. It
       keeps every clock edge and reset of the lane, takes the reset, scan_en
       and test_mode as free inputs, and leaves the SRAM outputs and the RS
       decoders' done free. Its only assumptions are the fill rules of
       sections Slots and Dispatch, that a fill comes as 128 rows in
       consecutive cycles and that its first row reaches the lane only while
       the lane reports itself free. Invariants proved with the property by
       k-induction count every line from its read to its result, so a pass
       ends with nothing behind its last result and the hand-over three
       cycles later finds the back end empty. Other invariants keep drains
       between passes and their rows in order. They are written for D = 1,
       and elaboration stops at any other D. The check that must fail runs
       one codeword from reset with the claim widened to the two cycles
       before a clear. It finds R1's last result stepped in at cycle 658,
       two cycles before the hand-over at cycle 660.
   * - top 30
     - a bit of a product in lane 1's RS root search
     - the lanes run (seed 14)
   * - top 99
     - u_lane1.sram_valid without reset
     - proof. The lane's reset comes from the top's synchronizer, so it
       spans at least two clock edges in func mode, and in test_mode, where
       the pin reaches the lane directly, the minimum of 4 cycles. At the
       first edge sram_valid takes access_valid, which the reset holds at 0.
       The proof holds the lane behind the synchronizer with a shadow of
       sram_valid without reset and the read issue free, and shows the two
       equal whenever the lane is out of reset. Its only reader,
       capture_valid, is held in reset too. It assumes only that a reset on
       the pin spans a rising edge of clk. With the first reset alone held
       to that, the check finds the difference after a reset in test_mode
       that ends before the next edge.
   * - top 100
     - u_lane3.u_rs_decoder3 writes an error value in every cycle
     - proof. The extra writes go only to the slot after the last value
       found, so every slot marked valid holds the design's value. The
       lane reads a value only with its valid bit.

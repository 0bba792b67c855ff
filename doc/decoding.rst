Decoding
========

This chapter defines the result of decoding bit-exactly. The reference model
(``model/``) implements it, and the RTL must give the same hard decisions,
output bytes, iteration counts and flags for every frame. Timing is free
wherever this chapter does not fix it.

Codes
-----

The LDPC codes are those of ETSI EN 302 755 (DVB-T2), clause 6.1.2, with the
address tables of its annex A (64800 bits) and annex B (16200 bits, T2-Lite
rates included). A code has N bits, K_ldpc information bits, M = N - K_ldpc
parity bits, G = K_ldpc/360 information column groups and q = M/360.

Information bit ``360g + j`` (group ``g``, ``0 <= j < 360``) enters the parity
accumulators ``(x + jq) mod M`` for each address ``x`` of row ``g`` of the
table. Parity check ``c`` holds the information bits that enter accumulator
``c``, parity bit ``c`` and, for ``c >= 1``, parity bit ``c - 1``.

The parity interleaver of clause 6.1.3 turns the LDPC codeword λ into u:
``u(i) = λ(i)`` for ``i < K_ldpc`` and ``u(K_ldpc + 360t + s) = λ(K_ldpc + qs + t)``
for ``0 <= s < 360`` and ``0 <= t < q``. The decoder works in the order of u,
which has G + q column groups of 360 bits. Parity check ``c = sq + t`` is
check ``s`` of block row ``t``. In that order the parity-check matrix is made
of q block rows of 360x360 circulants:

* address ``x`` of table row ``g`` gives a circulant in block row ``x mod q``
  and column group ``g`` with 360-shift ``a = x div q``. Check ``p`` of the
  block row holds bit ``(p - a) mod 360`` of the group.
* block row ``t`` holds parity group ``G + t`` with shift 0.
* block row ``t >= 1`` holds parity group ``G + t - 1`` with shift 0, and block
  row 0 holds parity group ``G + q - 1`` with shift 1, except that its check 0
  has no edge there (parity bit -1 does not exist). That missing edge is the
  masked edge below.

Lanes and sub-layers
--------------------

Position ``i`` of a 360-bit group belongs to lane ``i div 4`` (0 to 89) and
sub-block ``i mod 4``. The 90 bits of a group with one sub-block form a
sub-column. Lane ``l`` lies in partition ``l div 15`` at slot ``l mod 15``.

A block row is processed as four sub-layers ``r = 0, 1, 2, 3``. Lane ``l``
computes check ``4l + r``. For a circulant of 360-shift ``a = 4A + B`` the lane
reads, in sub-layer ``r``:

* sub-block ``(r - B) mod 4`` of the group, and
* the bit of lane ``(l + σ) mod 90``, with the edge's 90-shift
  ``σ = (-A - [r < B]) mod 90``, where ``[r < B]`` is 1 if ``r < B`` and 0
  otherwise.

Posterior words
---------------

A sub-column is one 128-bit word in each partition, at word address
``w = 4g + b`` (0 to 719 for 64800 bits). Bits ``8k+7:8k`` (``0 <= k < 15``) hold
the posterior of slot ``k``, bits 126:120 the stored rotation ρ (0 to 89), and
bit 127 is 0. Slot ``k`` of partition ``d`` holds the posterior of lane
``(15d + k + ρ) mod 90``.

For an edge of 90-shift σ the sub-column is rotated by ``δ = (σ - ρ) mod 90``:
lane ``l`` receives physical slot ``(l + δ) mod 90``. Each lane writes its new
posterior back to its own slot, and the word then stores ``ρ = σ``. Loading
writes ρ = 0.

Fixed point
-----------

Channel LLRs are 6 bits (-31 to 31; -32 is taken as -31). Posteriors P are 8
bits, saturated to -127 to 127 on every write. Check messages R have a sign
and a 5-bit magnitude. ``sat(x)`` below clamps to -127 to 127, and ``hard(x)`` is
1 for ``x < 0``.

Load writes ``P = LLR``. In the first iteration every ``R_old`` is 0. For each
lane in each sub-layer, with edges ``e = 0 .. d-1`` in schedule order:

1. ``P_e`` is the posterior read, ``Q_e = sat(P_e - R_old_e)``.
2. ``m_e = min(|Q_e|, 31)`` and ``s_e = hard(Q_e)``.
3. ``min1`` is the least ``m_e``, ``idx`` the first edge that has it, and
   ``min2`` the least ``m_e`` over the edges other than ``idx``.
4. With the offset ``o`` (``CTRL.OFFSET``), ``M1 = max(min1 - o, 0)`` and
   ``M2 = max(min2 - o, 0)``. ``S`` is the XOR of all ``s_e``.
5. ``R_new_e`` has magnitude ``M2`` for ``e = idx`` and ``M1`` otherwise, and is
   negative when ``S xor s_e`` is 1.
6. ``P_new_e = sat(Q_e + R_new_e)`` is written back.

The check holds in this iteration when the XOR of ``hard(P_e)`` over its edges
is 0.

The masked edge (lane 0, sub-layer 0 of block row 0, the parity edge with
shift 1) is read and written like any other, but it takes no part in steps 2
to 5 and in the check, its ``R`` is 0, and it writes its ``P_e`` back unchanged.

Weight-2 circulants
-------------------

Some codes place two circulants of one column group in one block row. If their
360-shifts differ by a multiple of 4, both edges read the same sub-column in
every sub-layer. The schedule compiler sets the W2 flag on the later of the
two entries. For an edge with W2 set, steps 1 to 5 use the posterior read in
the normal order (the value from before the first edge's write), and step 6 is
replaced by a delta write: once the first edge's write has retired, the
sub-column is read again and ``sat(P' + R_new_e - R_old_e)`` is written, where
``P'`` is the value that the first edge wrote and the sum is formed without
intermediate saturation. Where three or more circulants of one group in a
block row read the same sub-column, every entry after the first carries W2,
and each delta write takes as ``P'`` the value that the previous of these
edges wrote.

If the shifts differ by other amounts the two edges read different
sub-columns, and no flag is needed.

Result order
------------

The decoder's result equals sequential evaluation: block rows ``t = 0 .. q-1``,
each with sub-layers ``r = 0 .. 3``, each reading the posteriors as all earlier
sub-layers left them. Within a sub-layer the edges are, in order, the
information circulants of the block row as the schedule lists them, parity
group ``G + t``, and the parity edge to group ``G + t - 1`` (or ``G + q - 1`` with
shift 1 for ``t = 0``).

Schedule entries
----------------

The schedule of a code lists the information circulants of every block row,
block row 0 first. An entry is 19 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - column group ``g`` (0 to G-1)
   * - 16:8
     - 360-shift ``a`` (0 to 359)
   * - 17
     - W2, the delta write of a weight-2 pair
   * - 18
     - LAST, the last information entry of its block row

A 64-bit schedule word holds three entries, in bits 18:0, 37:19 and 56:38, the
first in the lowest bits. Bits 63:57 are 0, and entries after the last of a
slot are 0. The sequencer adds the two parity edges of each block row itself.
A block row has at most 30 information entries. A block row may hold at most
four W2 entries, and the schedule compiler refuses a code with more.

Stopping
--------

At the end of every iteration each partition reports whether all its checks
held, and the top returns the AND of the six reports (all-clean). With
``CTRL.EARLY_STOP`` set, the frame stops after the first iteration that is
all-clean. Otherwise, or if no such iteration comes, it stops after
``ITER_LIMIT`` of its channel. A frame that stops at the limit without an
all-clean last iteration is counted in ``FRAMES_LIMIT``. ``ITERATIONS`` gives
the iterations made.

Hand-off
--------

After the last iteration the hard decisions of the information bits are
written to the hard-decision memory of each partition. Word ``g`` of partition
``d`` holds, in bit ``4k + b``, ``hard(P)`` of bit ``360g + 60d + 4k + b``, so that
bits are in natural order within the partition's 60-bit slice.

BCH
---

The BCH code of clause 5.3.2 has N_bch = K_ldpc and K_bch = K_ldpc - mt, with
m = 16 for 64800 bits and m = 14 for 16200 bits, and t from the code slot (12
for most codes, 10 for rates 2/3 and 5/6 at 64800 bits). The field is built on
``x^16 + x^5 + x^3 + x^2 + 1`` or ``x^14 + x^5 + x^3 + x + 1``, and the generator
is the product of the minimal polynomials of α, α^3, ..., α^(2t-1). Bit ``i``
of the codeword (0 first) is the coefficient of ``x^(N_bch - 1 - i)``.

The decoder computes the syndromes ``S_j`` for ``j = 1 .. 2t``, finds the error
locator Λ of length L by the Berlekamp-Massey algorithm, and searches its roots
over the N_bch positions. A frame is uncorrectable when L > t or the number of
roots found differs from L. It is then output uncorrected with ``out_err`` = 1.
Otherwise each bit at a root is inverted.

Input order
-----------

The transmitter's bit interleaver (clause 6.1.3) writes u into Nc columns of
Nr = N/Nc rows, bit ``i`` into column ``c = i div Nr`` at row
``(i + t_c) mod Nr``, and reads the rows in turn, so that
``v(Nc·row + c) = u(i)``. The demultiplexer of clause 6.2.1 splits v into words
of ``SUBSTREAMS`` bits and puts input bit ``di`` of each word at output bit
``do``. The cell words are the output words cut into cells of ``m`` bits, which
is the LLR order at ``in_llr``.

The input unit inverts both. LLR ``n`` of a frame is output bit
``do = n mod SUBSTREAMS`` of word ``n div SUBSTREAMS``, and ``DEMUX`` gives the
``di`` that this output bit carries. With ``COLUMNS`` = 1 there is no column
twist and ``v = u``. With ``PARITY_IL`` = 0 the stream carries λ in place of
u, and the input unit applies the parity interleaver itself.

Each bit of u then goes to partition, word and slot by the lane mapping above.

Interface
=========

The block takes channel estimates for one slot and carrier on the estimate
stream, convolves them with the committed spreading codes and writes the first
block row of the system matrix into an output buffer. The downstream
factorization engine reads that buffer through the read port. Codes, code count
and shifts are written through the register port on its own clock.

Everything below is seen at the pins. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.

Ports
-----

Every input is registered at the pin and every output is driven by a register,
with no logic between pin and flop. The scan ports are the exception.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 81.92 MHz
   * - clk_cfg
     - in
     - 1
     -
     - register port clock, 40 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - register port reset, active low
   * - est_valid
     - in
     - 1
     - clk_core
     - estimate tap valid
   * - est_data
     - in
     - 20
     - clk_core
     - tap, I in bits 19:10 and Q in bits 9:0, two's complement
   * - est_last
     - in
     - 1
     - clk_core
     - marks the 32nd tap of a set
   * - est_ready
     - out
     - 1
     - clk_core
     - a tap is transferred at an edge where est_valid and est_ready are both high
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - register request, held until cfg_ack rises
   * - cfg_we
     - in
     - 1
     - clk_cfg
     - 1 for a write
   * - cfg_addr
     - in
     - 6
     - clk_cfg
     - register address (word address)
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - request complete
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - data of the last completed read
   * - rd_en
     - in
     - 1
     - clk_core
     - read strobe
   * - rd_addr
     - in
     - 10
     - clk_core
     - {block[1:0], row[3:0], col[3:0]}
   * - rd_release
     - in
     - 1
     - clk_core
     - the held set is no longer needed
   * - rd_data
     - out
     - 32
     - clk_core
     - read data, I in bits 31:16 and Q in bits 15:0
   * - rd_set_ready
     - out
     - 1
     - clk_core
     - a set is held for reading
   * - rd_set_codes
     - out
     - 5
     - clk_core
     - code count K of the held set, 0 when none is held
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs

In functional operation scan_en and test_mode are held low. The scan chains are
stitched in the layout. In the RTL scan_out is tied low and scan_in is not read.
In the layout scan_out shows the last flop of each chain, so its value in
functional operation carries no meaning.

With test_mode high each reset reaches its registers straight from its pin,
asserting and releasing with the pin, and with scan_en low the block otherwise
works as in functional operation. The tester releases a reset pin away from
the edges of that reset's clock, since no synchronizer stands between them.

Computation
-----------

A set is 32 taps: antenna 0 taps 0 to 15, then antenna 1 taps 0 to 15. Code k
(k = 0 to K-1) is 16 chips c[k][m], m = 0 to 15, each +1, +j, -1 or -j.

Combined response, for code k, antenna a and n = 0 to 30:

.. code-block:: text

   full[k][a][n] = sum over w = 0..15 with 0 <= n-w <= 15 of c[k][n-w] * h[a][w]
   b[k][a][n]    = sat511(rnd(full[k][a][n], resp_shift))

The sum is exact (at most 15 bits signed for each of I and Q). Multiplying by a
chip is an add, a negation or a swap of I and Q.

Gram entries, accumulated at full precision (26 bits signed each of I and Q):

.. code-block:: text

   L0(r,c) = sum over a = 0..1, n = 0..30  of conj(b[r][a][n]) * b[c][a][n]     r <= c
   E(r,c)  = sum over a = 0..1, n = 16..30 of conj(b[r][a][n]) * b[c][a][n]     r <= c
   L1(r,c) = sum over a = 0..1, n = 0..14  of conj(b[r][a][n+16]) * b[c][a][n]  all r, c

Each of I and Q is then rounded to the output format:

.. code-block:: text

   stored = sat32767(rnd(value, out_shift))

Rounding and saturation apply to I and Q alike:

.. code-block:: text

   rnd(x, s)    = x                           s = 0
                = floor((x + 2^(s-1)) / 2^s)  s > 0
   sat511(x)    = min(max(x, -511), 511)
   sat32767(x)  = min(max(x, -32767), 32767)

The saturation is symmetric, so negation (for the conjugate and the mirrored
reads) never overflows.

Chip encoding in a code register: chip m is bits 2m+1:2m, with 0 = +1, 1 = +j,
2 = -1 and 3 = -j (the chip is j to the power of the field).

Estimate stream
---------------

Taps are transferred on the rising edge of clk_core at which est_valid and
est_ready are both high. The source must hold est_data and est_last with
est_valid until the transfer, and must accept est_ready low in any cycle.

A set is accepted as 32 taps, with est_last high on the 32nd and on no other.

- The first tap of a set is the first transfer after a core reset, after a
  completed set, or after a tap with est_last high.
- A set takes its configuration (codes, code count, both shifts) from the
  committed configuration at the edge one cycle after its first tap is
  transferred. Later commits never alter it.
- est_last on any tap but the 32nd discards the taps received so far. The next
  transfer starts a new set.
- A 32nd tap without est_last discards the set. Every tap up to and including
  the next one with est_last is then dropped, and the transfer after that
  starts a new set.
- Discarded sets produce no output, and count in the status register.

est_ready is low:

- while clk_core is in reset,
- after a core reset, until a configuration with a code count of 1 to 16 has
  been committed,
- from the 32nd tap of a set until the build of that set has finished, which is
  while the previous set is still in its Gram phase or both output buffers are
  full (see below),
- in single cycles near the end of a set, where the block takes its last
  taps one at a time so that no tap of the next set is taken before the slot is
  free,
- and for two cycles after a 32nd tap without est_last.

It is high otherwise.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on clk_cfg.

1. The host raises cfg_req with cfg_we, cfg_addr and cfg_wdata, and holds all
   four stable until cfg_ack is high.
2. The block carries out the access in clk_core and raises cfg_ack. For a
   read, cfg_rdata is valid from the edge at which cfg_ack rises until the next
   read completes.
3. The host lowers cfg_req. The block lowers cfg_ack in answer.
4. The host may raise cfg_req again once cfg_ack is low.

cfg_ack rises 3 to 4 clk_cfg cycles plus 2 to 3 clk_core cycles after the
clk_cfg edge that samples cfg_req high, and falls one clk_cfg cycle after the
edge that samples it low. A request raised as soon as cfg_ack falls also
waits for the core to drop its acknowledge of the last one, which takes up to
3 clk_core plus 3 clk_cfg cycles after the last cfg_ack rose. Both figures
exclude the delays of the request and acknowledge crossings, which are
bounded to 10 ns. Requests are
carried out one at a time, in order.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00 to 0x0F
     - CODE0 to CODE15
     - read/write
     - 0 at a core reset
     - pending code k, chip m in bits 2m+1:2m
   * - 0x10
     - CONFIG
     - read/write
     - 0 at a core reset
     - code_count in bits 4:0, resp_shift in bits 10:8, out_shift in bits 19:16, other bits read 0
   * - 0x11
     - COMMIT
     - write
     -
     - a write of any value commits the pending configuration, reads return 0
   * - 0x12
     - STATUS
     - read
     - 0 at a core reset
     - see below
   * - 0x13 to 0x3F
     -
     -
     -
     - reserved, writes are ignored and reads return 0

.. list-table:: STATUS fields
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - config_valid
     - a configuration with code count 1 to 16 has been committed since the last core reset
   * - 1
     - commit_rejected
     - the last commit was ignored because its code count was 0 or above 16
   * - 2
     - busy
     - a set is being built, waits in the response banks for an output buffer, is in its Gram phase, or is being written to an output buffer
   * - 3
     - set_held
     - equal to rd_set_ready
   * - 4
     - unheld_access
     - a read or release has been sampled with no set held since the last core reset
   * - 15:8
     - sets_done
     - sets written to an output buffer since the last core reset, modulo 256
   * - 23:16
     - sets_discarded
     - sets discarded on the estimate stream since the last core reset, modulo 256

Bits not listed read 0.

Commit rules:

- A commit with a pending code count of 1 to 16 copies the pending codes, code
  count and both shifts to the committed configuration, sets config_valid and
  clears commit_rejected.
- A commit with any other code count changes nothing else and sets
  commit_rejected.
- Writes to CODE and CONFIG change only the pending configuration, so they
  never alter a set in progress or a set already waiting.
- Codes k >= K of a committed configuration are not used.

The status fields are sampled when the read is carried out in clk_core, so a
read that meets a change of state returns the old or the new value, and that
order is free.

unheld_access is set at every clk_core edge at which rd_en or rd_release is
sampled high while no set is held, that is by the reads that return 0 for
that reason and by the releases that are ignored. A read or release that acts
on a set never sets it, including one sampled at the edge at which
rd_set_ready rises again. The flag stays set until the next core reset and is
0 from a core reset. A clk_cfg reset alone leaves it as it is. Both
revisions, the base and the I/O revision, have the field.

Read port
---------

A set that has been written to an output buffer is published on rd_set_ready,
with its code count on rd_set_codes. Sets are published in the order in which
their first taps were accepted. While a set is held, the downstream reads it
with rd_en and rd_addr, and gives it back with rd_release.

Read address:

.. list-table::
   :header-rows: 1

   * - block (rd_addr[9:8])
     - contents
     - entry (row r = rd_addr[7:4], col c = rd_addr[3:0])
   * - 0
     - lag 0
     - L0(r,c) for r <= c, conj(L0(c,r)) for r > c
   * - 1
     - lag 1
     - L1(r,c) as stored, never mirrored
   * - 2
     - edge term
     - E(r,c) for r <= c, conj(E(c,r)) for r > c
   * - 3
     - none
     - 0

A mirrored entry (r > c in blocks 0 and 2) is the stored word of (c, r) with
Q negated, so the negation follows the rounding. An entry with r >= K or
c >= K reads 0, so does block 3.

Read timing: rd_en and rd_addr are sampled at edge T, and rd_data carries the
entry from edge T+3, so the downstream samples it at edge T+4, four cycles
after the address. In every other cycle rd_data is 0. rd_en with no set held
makes no memory access and returns 0 at the same point.

Release: rd_release sampled high at edge T, with a set held, gives the set
back. rd_set_ready and rd_set_codes fall at edge T+1, so the downstream samples
rd_set_ready low at edge T+2 at the earliest. rd_set_ready is then low for at
least one cycle, even when the other output buffer already holds the next set,
and rises again at edge T+2 at the earliest. A read sampled at edge T is still
carried out on the released set. Reads sampled from edge T+1 up to, but not
including, the edge at which rd_set_ready rises again return 0. A read or
release sampled at that edge already acts on the new set. rd_release with no
set held is ignored.

The downstream treats a fall of rd_set_ready that it did not ask for with a
release as an abort. That happens only on a core reset.

Throughput
----------

The block holds one set in its estimate slot, one in the response banks and up
to two in the output buffers. With LANES MAC lanes and K codes, a set takes

.. code-block:: text

   build  = 62 * ceil(K / 4)
   gram   = 62 * sum over r = 0..K-1 of ceil((K - r) / LANES)  +  30 * K * ceil(K / LANES)

cycles, plus a fixed overhead of 8 cycles in steady state for the handover
between phases. The next set's taps are taken during the Gram phase, so with
prompt release sets follow each other every build + gram + 8 cycles: 2,704 at
K = 16 and LANES = 8, 3,370 at LANES = 7 and 3,556 at LANES = 6. The limit is
4,600 cycles a set.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in its own clock. In test mode the synchronizers are
bypassed and the reset follows the pin. Each reset pin is held low for at
least 10 ns. rst_cfg_n is also held low for at least four clk_core periods
while clk_core runs, so that clk_core gives at least four rising edges while
rst_cfg_n is low.

A domain leaves reset at the second edge of its clock after its reset pin
rises. The third edge is the first that acts on its inputs, or the first edge
in test mode.

Either clock may stop while the other runs. A register request completes once
both run.

The register handshake has, besides the request and acknowledge levels, the
register port's core reset mark. rst_core_n sets the mark at once, however
short the reset, and the register port clears it only with no request open.
Both clocks read the mark through a two-flop synchronizer, and the register
port's copy is the core-in-reset flag. The core carries out no request until
its own copy shows the mark clear. In test mode the core-in-reset flag keeps
its synchronizer.

Reset of clk_core alone (rst_core_n low, clk_cfg running):

- est_ready, rd_set_ready, rd_set_codes and rd_data are low from the assertion.
  No port of the core takes a transfer while the core is in reset.
- The pending and committed configurations, the status counters, the estimate
  slot, the response banks' contents, the output buffers and the held set are
  all cleared or forgotten. Any set in progress and the set being read are
  lost, and the downstream sees rd_set_ready fall without a release.
- A completion can still register at the first two clk_cfg edges after
  rst_core_n falls, or at the third when the mark's set reaches the register
  port after, or less than a setup time before, the first clk_cfg edge after
  the fall (the set is bounded to 10 ns inside). From the edge after that, the register port withdraws any open request without
  completing it, and completes nothing until the flag shows the mark clear.
- While the flag shows the mark and no request is open, the register port
  tries to clear the mark at every third clk_cfg edge, the first of them at
  least three edges after the end of its own reset. The first try after
  rst_core_n has risen takes effect, one to three edges after the rise. A
  request starts at the third clk_cfg edge after the clear at the earliest.
- A register request that is open when the core is reset is carried out after
  the clear, and completes then. A request that the core had carried out just
  before the reset either completes within those first edges, with the result
  of the access made before the reset, and is not carried out again, or is
  carried out once more after the clear and completes then. A completion that
  the register port had already registered finishes normally.
- After the reset, est_ready stays low until a valid commit (see Estimate
  stream). rd_en and rd_release in the first cycle after the reset are ignored
  because no set is held.

Reset of clk_cfg alone (rst_cfg_n low, clk_core running):

- cfg_ack and cfg_rdata are low from the assertion, and cfg_req is not sampled
  until the reset has ended.
- A write that the core had already started is carried out completely, and one
  that it had not seen is not carried out at all. A write is never carried out
  in part, or to another address.
- Every register and the committed configuration keep their values.
- The core drops its side of any open handshake, and keeps building, computing
  and serving sets without change.
- After the reset, a new request is taken once the register port's
  synchronizers have sampled the core again, from the fifth clk_cfg edge after
  rst_cfg_n rises (the third in test mode). With the reset held for the four
  clk_core periods above, the core has dropped its side of the old request by
  then. A request raised in the first cycle after the reset waits for that and
  then completes normally. A request that the host still holds when the reset
  ends is taken as a new request.

At power-up, with both resets released, the core reset mark is set when the
register port leaves reset. The port clears it at its fifth clk_cfg edge
after rst_cfg_n rises, when rst_core_n has risen by then, and a request
starts at the eighth edge at the earliest (the sixth in test mode).

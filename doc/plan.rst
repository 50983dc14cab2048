jalance-smg plan
================

jalance-smg builds the first block row of the joint-detection system matrix
for a TD-SCDMA handset modem. For each slot and carrier it takes the channel
estimates of two antennas, convolves them with up to 16 spreading codes and
forms the lag 0, edge and lag 1 blocks of the Gram matrix, which the
factorization engine downstream reads through a fixed-latency port. The block
is one flat layout on sky130hd at 81.92 MHz with eight SRAM macros. What is seen
at the ports and registers is specified in the interface notes; this document
covers the inside.

Units
-----

One module a file, under rtl/. The floorplan and scan scripts find cells by
these instance names.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - (top)
     - smg
     - both
     - ports, scan port stubs, unit wiring, macros
   * - u_cfg_bridge
     - smg_cfg_bridge
     - clk_cfg
     - samples cfg_* requests, holds address and data, synchronizes the acknowledge back
   * - u_regs
     - smg_regs
     - clk_core
     - synchronizes requests, pending and committed configuration, commit, status
   * - u_est_in
     - smg_est_in
     - clk_core
     - estimate port, tap counting and discard, the set slot (taps and configuration copy)
   * - u_builder
     - smg_resp_builder
     - clk_core
     - four slices, one per bank, each writing one response sample a cycle
   * - u_sequencer
     - smg_sequencer
     - clk_core
     - set phases, row and group schedule, bank addresses, read-data registers, lane selects
   * - u_bcast
     - smg_bcast
     - clk_core
     - captures b[r] for the current row, replays it, drives it to every lane
   * - g_lane[j].u_lane
     - smg_lane
     - clk_core
     - one complex MAC with main and edge accumulators and a four-way bank select
   * - u_row_writer
     - smg_row_writer
     - clk_core
     - adds main and edge, rounds, serializes the lane results into the output buffer
   * - u_read_port
     - smg_read_port
     - clk_core
     - output buffer pairs, publication and release, address map with mirroring
   * - u_resp_bank0..3, u_lag0_buf0/1, u_lag1_buf0/1
     - smg_sram_256x32, smg_sram_512x32
     - clk_core
     - macro wrappers
   * - u_core_reset_sync, u_cfg_reset_sync
     - smg_reset_sync
     -
     - reset synchronizers, bypassed in test mode

Kit cells appear only inside the wrappers smg_sram_256x32, smg_sram_512x32
and smg_clock_gate. Synchronizer flops sit in smg_sync and smg_reset_sync.

The number of MAC lanes is the parameter LANES of smg, 6 to 8. Its default
comes from the macro SMG_LANES (rtl/smg_defines.svh), so that a build at another
value needs no parameter override.

Set flow
--------

1. Load. u_est_in counts taps into its slot. At the first tap it copies the
   committed configuration into the slot. After the 32nd tap (with est_last)
   the slot is full and est_ready stays low.
2. Build. When the slot is full and the response banks are free, the sequencer
   starts u_builder, which writes the combined responses into the four banks,
   ceil(K/4) x 62 cycles. The sequencer copies the code count and output shift
   for the Gram phase and releases the slot at the end of the build, so the
   next set's taps load during this set's Gram phase.
3. Gram. The sequencer waits until the row writer has signalled the previous
   set done, because pair_free points at the next pair only from then on, and
   until that pair is empty. It then issues the row and group schedule below.
   Lane results go to the row writer at the end of each group.
4. Drain and publish. After the last group the row writer finishes its
   writes and signals the set done, with its code count, to the read port,
   which publishes it when no earlier set is held.

The banks are free for the next build as soon as the last Gram read has been
issued.

Gram schedule
-------------

A group is one row r, one lag, and LANES consecutive columns c0 .. c0+LANES-1.
Lane j computes column c0 + j.

- For r = 0 to K-1: the lag 0 groups of row r, c0 = r, r + LANES, ... while
  c0 < K, then the lag 1 groups, c0 = 0, LANES, ... while c0 < K.
- A lag 0 group runs 62 cycles over s = 0..61 (a = s div 31, n = s mod 31). A
  lag 1 group runs 30 cycles over s = 0..29 (a = s div 15, n = s mod 15).
- Groups are issued back to back with no idle cycle.
- Columns c >= K, and in lag 0 columns c < r do not occur (c0 = r) but columns
  past K-1 do: those lanes compute on stale words and their results are not
  written.

Code k is stored in bank k mod 4 at word (k div 4) x 62 + a x 31 + n, taken
modulo 256 for the address so that columns past 15 read a harmless word. A
group holds at most two codes of any bank: bank b reads code
c0 + ((b - c0) mod 4) on port 0 and that code plus 4 on port 1. Lane j takes
its operand from port 0 (j < 4) or port 1 (j >= 4) of bank (c0 + j) mod 4.
For lag 1 the lanes read sample n of their code and the broadcast carries
sample n + 16 of b[r].

Broadcast: in the first lag 0 group of row r (c0 = r) the code r is lane 0's
operand, read on port 0 of bank r mod 4. u_bcast captures it from that bank's
port 0 read register into a 62-entry store and passes it on. Every later group
of row r replays it from the store: sample s in lag 0, sample a x 31 + n + 16
in lag 1. No ninth read port is needed.

Gram pipeline
-------------

Edge R is the clock edge at which a bank captures a read address.

.. list-table::
   :header-rows: 1

   * - edge
     - lane operand
     - broadcast
     - control
   * - R-1
     - bank address registers loaded (sequencer)
     -
     - tag issued with the address
   * - R
     - macro captures address, data after the falling edge
     -
     -
   * - R+1
     - read-data registers beside each bank port
     -
     -
   * - R+2
     - lane select register: four-way bank select on the lane's port
     - hub register: port 0 read register of bank r mod 4, or the store
     -
   * - R+3
     - lane operand register
     - side registers, one copy south and one north of the bank row
     -
   * - R+4
     - four 10 x 10 partial products
     -
     -
   * - R+5
     - product register, real and imaginary
     -
     - each lane registers its own copy of the valid, first, edge and last tags
   * - R+6
     - accumulate
     -
     - first, edge and last tags arrive with the product
   * - R+7
     - result registers load on the last tag
     -
     - row writer told the group's row, lag, c0 and code count

A response read thus reaches its accumulator six cycles after the macro
captures the address. The sequencer delivers the tags at R+4 and every lane
keeps its own copy, so the controls of the accumulator loop stay inside the
lane. The group's row, lag and c0 are held from its last read and given to the
row writer with a pulse at R+7. The lane product is conj(x) y with x the broadcast and y
the lane operand, so re = xI yI + xQ yQ and im = xI yQ - xQ yI. The
conjugate lives in these signs and is never formed on a bus.

The accumulator loop is a single 26-bit add for each of I and Q, with the
clear (first sample of a group loads the product into main and zero into edge)
and the edge select (samples n >= 16 of a lag 0 group go to edge) as the only
logic besides the adder. The result registers hold main and edge while the
next group runs. The row writer adds main and edge outside the loop.

Row writer
----------

For each finished group, the row writer walks the lanes j = 0 .. LANES-1. For
a column c = c0 + j with c < K it writes, to the pair being filled (a lag 0
group starts at c0 = r, so c >= r holds for every column):

- lag 0: word 16r + c of the lag 0 buffer = rnd(main + edge), and word
  256 + 16r + c of the same buffer = rnd(edge),
- lag 1: word 16r + c of the lag 1 buffer = rnd(main).

Each write is one 32-bit word {I[15:0], Q[15:0]} after rounding and symmetric
saturation with the set's output shift. A group brings at most 2 x LANES
writes and lasts at least 30 cycles, so the writer always finishes a group
before the next one ends. After the last group it signals the set done.

Read port
---------

The read port owns the two output buffer pairs (u_lag0_bufP and u_lag1_bufP).
Each pair is either full, with a code count, or not. The writer fills the
pairs in turn and the read port publishes them in the same order. The
writer's pair changes only when a set is done, and pair_free is high while
that pair is not full, including while it is being filled. The sequencer
checks pair_free only between a set's end and the start of the next Gram
phase. Port 0
of each output macro is shared by the writer and the read port through a
select, and the pair being filled is never the pair being read. Port 1 of the
output macros is tied off.

A read samples rd_en and rd_addr at edge T. For lag 0 and edge blocks with
r > c the address is that of (c, r). The macro captures the address at T+1,
the raw word is registered at T+2 together with the mirror, zero and block
flags, and rd_data is loaded at T+3 with Q negated for a mirrored read and 0
for a read out of range or with no set held.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - notes
   * - clk_core
     - 12.207 ns
     - 40 ns
     - setup uncertainty 0.37 ns, hold 0.05 ns
   * - clk_cfg
     - 25 ns
     - 40 ns
     - asynchronous to clk_core in func, same uncertainties

Only these signals cross between the clocks:

- the bridge's request level, into a two-flop synchronizer in clk_core,
- the bridge's held write enable, address and write data (flops with no
  reset, loaded only while no request is open), sampled in clk_core one cycle
  after the synchronized request rises,
- the core's acknowledge level, into a two-flop synchronizer in clk_cfg,
- the core's read-data hold register (no reset), sampled by the bridge on the
  registered completion,
- rst_core_n, into a two-flop synchronizer in clk_cfg whose output is the
  core-in-reset flag. The flag blocks a new completion. It has no asynchronous
  effect on clk_cfg logic, so a completion that is already registered finishes.

Clock gates (smg_clock_gate, a latch-based kit gate with a test enable tied to
scan_en) gate the wide registers that load rarely: the tap store (one gate a
tap) and the configuration copy, the pending codes (one gate a code) and the
committed configuration, the broadcast store (one gate an entry), the response
builder's datapath while no sample is in it, and the lane result registers.

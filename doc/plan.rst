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
  past K-1 do. Such a lane is idle for the group: the bank port that would
  feed it is not enabled, its pipeline registers hold, and its results are
  not written.

Code k is stored in bank k mod 4 at word (k div 4) x 62 + a x 31 + n, taken
modulo 256 for the address so that columns past 15 read a harmless word. A
group holds at most two codes of any bank: bank b reads code
c0 + ((b - c0) mod 4) on port 0 and that code plus 4 on port 1. Lane j takes
its operand from port 0 (j < 4) or port 1 (j >= 4) of bank (c0 + j) mod 4.
For lag 1 the lanes read sample n of their code and the broadcast carries
sample n + 16 of b[r].

A bank port is enabled for a read only when the lane it feeds exists and its
column is below K: port 0 of bank b when code c0 + ((b - c0) mod 4) < K, port 1
when that code plus 4 is below K and its lane, 4 + ((b - c0) mod 4), is below
LANES. At LANES = 6, port 1 of two banks thus stays idle in every group.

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

Each lane also gets a live flag with its select at R+1: the sample is issued
and the lane's column is below K. The lane delays the flag through its own
stages on four flops that run on the ungated clock and reset low like the
tags, and each stage's flag enables the clock gate of the next stage's
registers: the select register at R+2, the operand at R+3, the partial
products at R+4, the product at R+5 and the accumulators at R+6. Every gate
enable is thus a register output of the cycle before its edge. A lane that is
not live holds every stage. Its multipliers still follow the broadcast side,
which the lanes share, so they switch in a Gram phase and stand still only
between sets and during a build. An idle lane's result
registers still load on the last tag, with the sums of its last live group,
and the row writer skips them as before.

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
  reset, loaded only when a request starts), sampled in clk_core one cycle
  after the synchronized request rises,
- the core's acknowledge level, into a two-flop synchronizer in clk_cfg,
- the core's read-data hold register (no reset), sampled by the bridge on the
  registered completion,
- the bridge's core reset mark, a clk_cfg flop that rst_core_n sets
  asynchronously, into a two-flop synchronizer in clk_core and one in clk_cfg,
  whose output is the core-in-reset flag.

rst_core_n sets the mark at once, however short the reset, and it stays set
until the bridge clears it. While the flag shows the mark, the bridge
withdraws any open request without completing it, starts none and completes
none. It clears the mark only with no request open and only from a sample of
the mark taken after its last clear and after its own reset, so that an older
sample never removes the mark of a newer core reset. The core carries out no
request until its copy of the mark reads clear. Its copies of the mark and of
the request level sample at the same edges, so the first request level it
sees after the clear is a sample taken after it, and every request open at
that time was started after the clear. A request that the core carried out
just before the reset therefore either completes at the first clk_cfg edges
after the fall, before the flag has risen, or is withdrawn and carried out
once more after the clear. This holds for any reset length and clock ratio.

The bridge's own reset sets its copy of the mark, so no request starts and no
clear is taken until the copy has sampled the mark again. A request that the
core has already sampled before the bridge's reset can still be in its
synchronizer. With a slow clk_core it can be carried out after the bridge has
started the next one, and the next one can complete on its acknowledge
without being carried out. The interface specification therefore holds
rst_cfg_n low while clk_core gives four rising edges, which lets the core drop
the old request first. With clk_core stopped through the reset, a request
level that the core's synchronizer caught for one cycle can be carried out
twice once clk_core runs again, so the limit counts edges, not time.

Clock gates (smg_clock_gate, a latch-based kit gate with a test enable tied to
scan_en) gate the wide registers that load rarely: the tap store (one gate a
tap) and the configuration copy, the pending codes (one gate a code) and the
committed configuration, the broadcast store (one gate an entry), the response
builder's datapath while no sample is in it, the lane result registers, and
the five pipeline stages of each lane (see Gram pipeline).

Every SRAM clock pin has a clock gate of its own inside the macro wrapper.
The SRAM views charge a fixed energy at every clock edge, selected or not, so
an ungated pin costs the same whether the port is used or not. A port's
enable (write or read) also drives its chip select, and it is decoded from
registers loaded at the edge before the access: the bank ports' enable
registers at R-1, which hold the builder's writes and the Gram reads, and for
the output buffers the row writer's write registers and the read port's
registers loaded at T. The gate passes edge R, or T+1, so no access moves.

A port of these macros keeps its word line on while its clock is low after
an access, until an edge finds its chip select high. With a free-running
clock the next edge closed it, but a gated port would stay open, and a build
could then write a row that is open on the other port. So the gate's enable
is the port's enable, or its enable of the cycle before, or the core's reset:
each access is followed by one closing edge with the chip select high, and a
reset closes every port. The output buffers' port 1 has its chip select tied
high and gets edges only in reset, which clears whatever select it powered up
with. Assertions in the wrapper check the closing edge and the reset edges.

In scan shift the test enable opens every gate, SRAM clocks included. The
SRAM then runs with whatever the scan flops put on its chip select, as it
did with an ungated clock. In capture and in functional mode the gates follow
their enables. A gate has no reset. A lane or register gate's enable comes
from registers that reset low, so an asynchronous reset closes it from the
next falling edge, and a clock pulse that is already high finishes whole. An
SRAM gate opens in reset, through the same latch.

The SRAM views are typical only (1.8 V, 25 C), so every check at a macro pin,
the gated clocks' included, is an estimate at the slow and fast corners. The
hold repair keeps 0.15 ns of margin at every endpoint, the macro pins among
them.

Clock activity
--------------

Each gated clock must get the edges that its enable gives it, and each
enable must follow the activity that this plan states. We check both with
the clock activity test (``make activity``). It runs four of the testbench's
runs unchanged, with every gate cell, every SRAM clock and chip-select pin and
the sequencer's issue registers read by name:

- workload: five sets of K = 16;
- code_counts: K = 1, 5 and 16, which leave different lanes idle in the
  last column group of each row;
- core_reset: resets during the taps, during a Gram phase (lanes live and
  ports open) and during a read-out;
- test_mode_reset, which starts with three edges of scan shift (scan_en
  and test_mode high, both resets released) and two more with scan_en high
  in its first reset, and then runs its sets in capture (test_mode high,
  scan_en low).

The test runs on the RTL and on the routed netlists of both revisions, where
the clock tree's copies of each gate cell are held to the same rules as the
cell itself. The bench's own checks must pass as well.

An edge t is a rising edge of clk_core. What decides it is read 0.1 ns before
it: each gate's enable, each port's chip select, scan_en, the core reset as
the wrappers see it (from the pin through its synchronizer, or from the pin
in test mode) and the sequencer's phase, c0, K, offset and lag registers. A
sample is issued at t when the sequencer is in its issue phase before t, it
is live on lane j when c0 + j < K, and it is a group's last when its offset
is 61 (lag 0) or 45 (lag 1). A port is accessed at t when its chip select is
low before t. A clock that rises twice in a cycle, or is unknown, counts as
neither an edge nor a stopped clock, so it breaks every rule that it meets.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - rule
     - gated clocks
     - an edge at t exactly when
   * - scan
     - every gate cell and SRAM clock pin, with scan_en high
     - always
   * - gates
     - every gate cell, with scan_en low
     - its enable is high before t
   * - port edges
     - each of the 16 SRAM clock pins
     - the port is accessed at t or at t-1 (the closing edge), or the core
       is in reset at t
   * - lane stages
     - stage s of lane j (0 select, 1 operand, 2 partial products, 3 product,
       4 accumulators)
     - the sample issued at t-3-s is live on lane j, and no core reset came
       in between
   * - lane results
     - the result registers of each lane
     - a group's last sample was issued at t-8, live on the lane or not, and
       no core reset came in between
   * - quiet start
     - lane stages and SRAM clock pins, from the end of a core reset to the
       first issued sample
     - never for a lane stage, and for a port only at an access or the edge
       after one

Two more rules judge the chip selects:

- port select: the macro registers its chip select at each of its own edges,
  and after every edge t a port may still be selected only if t was an
  access. A port that misses its closing edge keeps its word line on;
- bank ports: in a Gram phase, port p of bank b is accessed at t exactly when
  a sample was issued at t-1 and the column that the port serves,
  c0 + ((b - c0) mod 4) + 4p, has a lane and lies below K, and it is then
  only read. Outside a Gram phase a bank's port 0 is only written (by the
  builder) and its port 1 is never accessed, and no bank port is accessed
  after a core reset has cleared its enable register.

Sign-off's bench drives and reads the ports only, so it can't see a change
that alters only the clocks inside. Copies of the RTL with such changes run
in ``make bad-inputs``, without the block's own assertions as sign-off's
mutants run, and each must fail this test with the line of the rule that it
breaks. The test also counts the workload's edges by gate class (see Power).

The other gates (tap store, configuration copy, codes, committed
configuration, broadcast store, builder pipeline) are held only to their own
enables, and the output buffers' ports only to their chip selects. Nothing
here states when those enables and chip selects must be high, so a change
that moves or adds such edges passes this test unless the bench sees it.

RTL freeze
----------

The RTL was frozen at commit 6d5edeb for release 1.0. The first full pass
(routed layout, GDS, whole sign-off, scan shift through every chain) called
for no RTL change. Release 1.1 changes the RTL for power only, with the sign-off
power report of run 011 as the reason (see Power). The outline, the die and
the macros stay those of release 1.0. An RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Floorplan
---------

Outline. Fixed at RTL freeze from run 003, a rebuild of e8d85d4 whose
placement held 446,391 um2 of standard cells (fill, taps and decap not
counted) beside 1,713,352 um2 of SRAMs. At 45% utilization, counted as cells
plus macros over the core, and 1.6:1:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core, 6,024 sites x 637 rows
     - 2,771.04
     - 1,732.64
     - 4,801,215
   * - die, core plus at least 10 um on every side
     - 2,791.16
     - 1,753.52
     - 4,894,355

The die's lower left corner is the origin, so that the DEF, LEF and GDS name
one box. The core's corner is the first site and row step at least 10 um
inside it, (10.12, 10.88) um, and the die ends 10 um beyond the core's upper
corner. The first layouts (runs 001 to 007) had the die's corner at
(0.12, 0.88) um instead, where the core's corner snapped to the grid; run 008
moved it to the origin.

Macros, all R0 with port 0 facing the logic:

- North row, flush with the north and west core edges, 60 um apart:
  u_lag0_buf0, u_lag1_buf0, u_lag0_buf1, u_lag1_buf1. On the frozen outline
  265 um stay free at the northeast corner, against the 235 um that the I/O
  revision's read-port pins need.
- Bank row, centred, 80 um channels, top edges 1 um above a 6.9 um global
  routing line nearest a lower edge at 500 um: u_resp_bank0 to 3. Soft
  blockages keep the three channels for the broadcast and lane buses.
- A 5 um halo round every macro is kept free of cells and taps.

Pins: clocks and resets at the southwest corner of the west edge, then the
estimate stream and the register port on the west edge (met3); the read port
on the east edge from its north end (met3); test pins on the south edge
(met2), chain 7 beside the register bridge, chains 0 to 6 spread east. Pitch
4.08 um. The last 235 um of the north edge hold no pin.

The placer puts the lanes in the band between the two macro rows rather than
split under and over the bank row as first planned; timing and routing are met
that way, and the read port is held at the northeast corner by a region guide.

Power grid
----------

met1 rails, met4 straps (1.6 um, 54.4 um pitch) up and met5 straps (1.6 um,
27.2 um pitch) across, met5 over the macros joined to their met4 supply pins.
The met5 straps end in the supply pins on the west and east edges, where the
grid is fed. Fed only there, a rail carries its current sideways along 63
straps. Release 1.0 drew 112 mW (62 mA at 1.8 V), at which a strap's middle
drops about 6 mV under an even load and 18 mV if the bank row's current all
met mid-die, against 54 mV (3%). Sign-off's static analysis at the
workload's power is in the run records.

Kit views in the flow
---------------------

The flow reads edited copies of three kit views, and sign-off the kit's own.
Each edit makes the flow at least as strict as sign-off:

- The SRAM timing views ask for 0.04 ns of slew at the address and mask pins,
  which no cell drives. The flow's copy asks for 0.5 ns, so repair buffers
  those nets to 0.5 ns, where sign-off holds them to the cells' 1.5 ns. The
  flow's slew figures at the macro pins are thus the tighter ones.
- The kit's cell LEF gives the antenna diode's diffusion as gate area too.
  The flow's copy drops it, so a diode the router inserts does not lower the
  net's ratio in the flow's antenna check, as it does not in sign-off's.
- The SRAM LEFs give their input pins no gate area, so neither checker sees a
  gate on a net into a macro. The flow's copy gives each input 0.06 um2
  (about the smallest input inverter's gate), so the router protects those
  nets. Sign-off's antenna check, on the kit's LEFs, does not judge them, so
  the flow's check covers more nets than sign-off's.

Clock tree
----------

clk_core enters at the southwest corner. The tree is built by the flow's own
script, not by the tree builder:

- a root buffer at the pin and five hubs (one for the west block, four at
  the centre of the die), placed by hand;
- twelve spokes over the register groups: two in the west block, three in
  the south band, six in the middle band and one for the read port;
- under each spoke, taps over groups of up to 12 leaf drivers, and the leaf
  drivers: leaf buffers over up to 14 registers, and each clock gate (copied
  so that each copy drives up to 6 registers), the SRAM clock gates among
  them. Every sink is five cells from the pin, with no clock gate in series
  with a leaf buffer.

The spokes are placed from the placement, not by coordinates. Every leaf
driver goes to the nearest spoke, each spoke moves to the centroid of the
leaf drivers it serves, and this repeats until no driver changes spoke, from
the planned positions as the first guess. A spoke thus stays over its
registers when the placement moves. A tap group of fewer than three leaf
drivers joins its nearest tap, since a single SRAM pin on a tap of its own ran
0.3 ns ahead.

Buffers are sized by what they drive. The root and hubs drive long wires and
keep the strongest clock buffer. A leaf buffer (8x) drives up to 14 registers
over at most 150 um, and a gate copy up to six, which holds sign-off's clock
slew limit of 150 ps at the typical corner (4x leaves over 14 registers and
gates over ten reached 192 ps in run 013). Leaf buffers, taps and spokes are
sized in the route stage, on the global routes that the detailed routes
follow, with estimates from the kit's maximum extraction rules, estimated
afresh after every trial cell:

- each leaf buffer takes the cell whose delay is nearest to the median clock
  gate delay, with its output slew no worse than the worst 8x leaf buffer's.
  A weaker clock buffer is faster at a small load, so a leaf over one or two
  registers may also take a clock delay cell (clkdlybuf4s15_2 or
  clkdlybuf4s18_2);
- each tap (4x, 8x or 16x) takes the cell whose delay on its own load is
  nearest to the median tap delay;
- each spoke (1x to 16x) then takes the cell that gives the narrowest spread
  of arrivals over all leaf drivers' outputs, in two passes.

Up to release 1.2 the leaf buffers were all 8x, and 8x buffers over one to
four registers ran up to 0.18 ns ahead of the gates and set the earliest
pins. Each spoke was aimed at the mean of the spokes' middles, which left an
early spoke on 16x when 8x would still have ended before the latest one. The
trials also read their arrivals from estimates that the router had updated
only in part after each replaced cell, up to 0.14 ns early, and the stage set
the clock wire values after the extraction rules, which took every estimate
off the rules (run 019).

A gate higher in the tree, over a whole lane or unit, would save more of the
leaf stage, but it would put a sixth cell in series on those branches (about
0.5 ns at the slow corner, first design review, row 9), so the gates stay
leaf drivers.

After the tree, the constraints are read again (port budgets follow the
tree's mean arrival) and timing is repaired; the tree's cells are not touched
by repair. clk_cfg (119 registers by the west edge) gets a small tree from
the tree builder.

The project's clock report (``make clock-report``) gives insertion and skew
per domain at the slow corner, with derates, on the routed layout extracted
with the kit's maximum rules, SRAM clock pins included. The limits are 3.5 ns
and 0.6 ns. Run 004 read 3.158 ns max insertion and 0.508 ns skew for
clk_core, 0.885 ns and 0.007 ns for clk_cfg. Run 008, placed again once the
die's corner moved to the origin, reads 3.214 ns and 0.510 ns, and 0.900 ns and
0.008 ns. With spokes at fixed coordinates, a change of the netlist that moved
the north band's registers (run 004) had raised clk_core skew to 0.65 ns.
Release 1.1 (run 014) reads 3.404 ns and 0.556 ns for clk_core, and 0.933 ns
and 0.017 ns for clk_cfg. Release 1.3, with spare cells and the sizing
above (run 019), reads 3.346 ns and 0.506 ns for clk_core, and 0.937 ns and
0.015 ns for clk_cfg.

Power
-----

Sign-off measures power on the testbench's sustained workload (five sets of
K = 16 back to back, 15,008 clk_core cycles) at the typical corner with
extracted parasitics, and adds 6 mW for each SRAM macro. Release 1.0 drew
112.14 mW (run 011, at release 1.0's layout). The target of release 1.1 is
100 mW or less, with every other target held. The classes below are those of
``scripts/power_classes.py`` over sign-off's per-instance table.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0, run 011 (mW)
     - release 1.1, run 014 (mW)
     - release 1.3, run 020 (mW)
   * - SRAMs as assumed
     - 48.00
     - 48.00
     - 48.00
   * - SRAM views
     - 20.49
     - 10.10
     - 10.10
   * - flip-flops
     - 15.82
     - 12.88
     - 12.89
   * - clock buffers
     - 11.11
     - 8.69
     - 8.28
   * - combinational logic
     - 8.74
     - 8.67
     - 8.72
   * - repair buffers
     - 5.51
     - 4.91
     - 5.00
   * - clock gates
     - 2.47
     - 5.64
     - 5.64
   * - total
     - 112.14
     - 98.89
     - 98.64

The SRAM views charge 9.59 pJ (256 words) or 13.81 pJ (512 words) at every
edge of a clock pin. In the workload the chip select of the output buffers is
low in 10% to 16% of the cycles and that of the banks' ports in 82% to 90%.
Before the RTL changed, gating each pin with its enable was estimated to save
7.6 to 8.1 mW at the output buffers and 1.8 mW at the banks, and idling the
ports of columns past K-1 1.8 mW more (design review of the power release,
finding 4). The lanes do useful work in 67% of the workload's lane cycles
(16,112 MACs a set against 8 lanes over 2,704 cycles, plus the gaps). A
free-running lane register costs about 4 uW and a gated one 0.2 uW, so the
live flags were to save about 2.7 mW in registers, against about 1 mW for
the new gate copies. The views fell by 10.4 mW, the registers by 2.9 mW, and
the gates rose by 3.2 mW.

The clock activity test counts the workload's edges at every gate from the
end of the first reset to the end of the run (14,996 cycles, run 017). The
clocks of the banks' ports run in 83.9% of those cycles (port 0) and 59.3%
(port 1), the output buffers' port 0 in 11.3% and their port 1 only in
reset, and each of the five lane stages in 67.2%, which is the lanes' share
of live samples. The gates of the tap store, the codes, the configuration and
the broadcast store pass under 1% of the edges, the builder's pipeline 8.4%
and the lane results 1.9%. These are the activities that release 1.1's power
figures rest on, and the RTL and the routed netlist give the same counts.

Release 1.3's spare cells draw 3 nW. Its clock buffers fell by 0.41 mW,
since the route stage now sizes the leaf buffers to the gates' delay and
many light leaves took a weaker cell, and its repair buffers rose by 0.09 mW
after the logic made room for the spares (run 019).

The repair buffers (named rebuffer in the netlist) came almost all from the
timing-driven global placement, which repairs the netlist twice under ideal
clocks and keeps what it added (17,751 um2, 4.2% of the cell area, at run
008's placement), and the repair after placement added only 154. Release 1.1
keeps the placement's repairs virtual, so they steer the placement without
staying in the netlist. The repair after placement then buffers the slew and
capacitance of long nets itself (about 1,200 buffers), so the class fell by
only 0.6 mW. The largest share of their power (1.5 mW) is on the nets from
the banks' read-data registers to the four-way selects of the lanes, which
reach from each bank across the lane band, and on the broadcast. These nets
are the plan's own (the lanes read all four banks), so the buffers stay.

Scan
----

Every flop is a scan flop, swapped in after the floorplan. After global
placement the chains are stitched by location: eight chains, chain 7 holding
the 119 clk_cfg flops and chains 0 to 6 the clk_core flops in equal shares
(1,235 each in release 1.1), each running up one half of its strip and down the other, and
each synchronizer's two stages kept together in order, so that no chain ends
on a first stage. The 70 spare flip-flops (section Spare cells) are placed after
the chains are stitched and stay outside them, with their scan pins tied. The clock gates' test enable is scan_en; test_mode hands
the resets to their pins. ``make scan-shift`` flushes a random pattern
through every chain of the routed netlist.

Spare cells
-----------

The base carries spare cells, so that a change of function found after the
base layers are made can be done in metal only. We size them for a change of
a few gates and one or two flip-flops in any unit, made from the cells of the
nearest cluster.

Mix. A cluster holds 16 spares and one tie cell. The gates are those the
logic uses most (nand2, nor2, xor2, xnor2, o21ai, a21oi and inverters make up
about a third of the routed cells), at the 2x drive where the library has
one at the same width class, because a spare drives a longer wire than the
cell it stands in for. The exclusive-OR cells stay at 1x, since their 2x cells
take 13 sites. The flip-flop is the logic's own scan flop with reset, sdfrtp_1
(909 of the logic's 1,054 flops with reset, of 8,764 in all; the rest are
sdfxtp). Tying its reset high later gives a flop without reset.

.. list-table::
   :header-rows: 1

   * - cells
     - in a cluster
     - for
   * - inv_2, inv_4
     - 2, 1
     - inversion, a local load
   * - buf_2, buf_4
     - 1, 1
     - a delay or a longer wire
   * - nand2_2, nor2_2, and2_2, or2_2
     - 1 each
     - two-input logic
   * - a21oi_2, o21ai_2
     - 1 each
     - AND-OR and OR-AND forms, an enable on a term
   * - mux2_2, xor2_1, xnor2_1
     - 1 each
     - selects, parity and compares
   * - sdfrtp_1
     - 2
     - a new register or a retimed bit
   * - conb_1
     - 1
     - ties every input of the cluster

A cluster takes 165.2 um2 and 132 sites of cells. The spare stage packs it
into a window of 60 sites by 3 rows, widest cells first, with a free site
beside every cell so that no spare breaks npc.2 with its neighbour.

Count. There are 35 clusters: 20 in the units' regions and 15 spread over the
rest, as many as the 400 um reach takes on release 1.5's placement. That is
595 instances (560 spares and 35 tie cells) and 5,781 um2, or 1.64% of the
instances and 1.28% of the cell area at placement (run 028). Utilization at
placement is 44.99% without them and 45.11% with them, so the outline stands.

Where they go. Each unit keeps its registers' instance names, so its region
is read from them. A unit's cluster goes to the free window nearest the median
of its registers. The builder, sequencer and estimate port, which are each
more than 1 mm long, get two clusters, split at their median along the longer
side.

.. list-table::
   :header-rows: 1

   * - clusters
     - unit
   * - lane0 to lane7
     - g_lane[0..7].u_lane, one a lane
   * - builder0, builder1
     - u_builder
   * - sequencer0, sequencer1
     - u_sequencer
   * - registers, bridge
     - u_regs, u_cfg_bridge (clk_cfg)
   * - writer
     - u_row_writer
   * - broadcast
     - u_bcast
   * - estimate0, estimate1
     - u_est_in
   * - readeast
     - u_read_port, beside its cells at the east edge
   * - readnorth
     - u_read_port, 20 um below the north edge above its cells, where the I/O
       revision's pins are
   * - spread00 to spread14
     - the logic farthest from every cluster

The spread clusters are added one at a time at the logic cell farthest from
every cluster, until none is more than 400 um away along the axes. Each
cluster goes to the free window nearest its target by the window's centre,
within 300 um, and the stage fails if there is none. The bank channels count
as taken, so a target in a channel moves to a window beside it. At placement
the farthest logic cell is 392 um from its nearest complete cluster. Repair
after the tree moves a few cells, and on the routed base one scan port buffer
stands 402 um from a cluster.

A wire of 400 um is about 80 fF. At the slow corner the cell tables give, at
that load, 0.46 ns for buf_4, 0.49 ns for inv_2, 0.57 ns for nand2_2, 0.91 ns
for mux2_2, 1.27 ns for a21oi_2 and 1.99 ns for xor2_1, whose slew of 2.5 ns
then breaks the 1.5 ns limit. The exclusive-OR cells thus reach about 250 um
(45 fF), and a spare at full reach needs a path with about 1.3 ns of slack.
The lanes' multiplier paths (0.54 ns of setup slack) can't take a spare, the
control paths of the lanes (0.84 ns and more), sequencer (2.8 ns) and read
port (1.9 ns) can.

The median split places the sequencer's two clusters in the two halves of
its datapath, 247 and 323 um from its control registers, where builder1 is
nearer (164 um), and its north band of about 170 registers is served by the
lane clusters. Lanes 0 to 3 interleave, so their clusters stand within 50 um
of each other, and a change in a lane uses the nearest lane cluster.

Connections. Every input is tied to the tie cell of its own cluster: the
gates' inputs to its high output, the flip-flops' data, scan data, scan
enable, clock and reset to its low output. Every output is left open. The
scan chains are stitched at placement, before the spares exist, and a spare's
scan enable is tied low, so the 70 spare flip-flops stay outside the chains.

The spare flip-flops' clocks are tied off, not joined to the tree. Joined,
they would add 70 sinks to the leaf groups that the tree balances and be
clocked in every cycle, about 0.3 mW at the rate of a free-running lane
register, against a power margin of about 1 mW. With the branches to their leaves (7 to 42 fF each)
they would cost 0.5 to 1.0 mW. Tied, they cost nothing until used, and a
change of two flops costs 10 to 20 uW.

A change that uses a spare flip-flop picks its clock leaf by the enable the
new register needs first: an ungated leaf buffer, or exactly the gate copy
of the registers it works with, since joining another gate's copy changes
the function. Among those it takes the nearest leaf below its fanout limit
(14 registers for a leaf buffer, 6 for a gate copy). Since release 1.3 the
lightly loaded leaves are the weakest cells (clkbuf_4 and clock delay cells),
so two spare flops and their branch can add 20 to 120 ps of delay and break
the 150 ps clock slew at the typical corner. The change is then held to the
clock report (insertion and skew), to sign-off's clock slew, and to hold at
the fast corner on the leaf's own sinks and the new flops with the flow's
0.15 ns margin; a buf_2 or buf_4 of the cluster (0.12 to 0.15 ns at the fast
corner) serves as a hold delay. The reset pin is tied low, so the flop holds
0. A change joins it to one of its domain's active-low reset buffer nets
after the test-mode select (within 14 to 100 um of the unit clusters), and
recovery and removal are then checked in both modes.

The readnorth cluster serves logic at the revision's north pins, which run
41 to 244 um from it. Its flip-flops have no read-port clock leaf within
200 um, so a change that needs flops for the read port uses readeast's, which
lie at most 160 um from the read port's registers in both revisions.

A cluster holds one cell of each two-input kind. Four NAND2, say, come from
substitutes such as a21oi_2 with one input on the cluster's low tie, or
and2_2 with inv_2, and the change re-ties the inputs it frees.

Names. A spare is spare_CLUSTER_CELL_N (spare_lane7_nand2_2_0), the tie cell
spare_CLUSTER_tie, and the tie nets spare_CLUSTER_high and spare_CLUSTER_low.
The flow and the checks find them by the pattern spare_*, which matches
nothing else in the netlist. Sign-off needs no entry for them: its structure,
equivalence and LVS checks pass with them (run 019).

A used spare keeps its name. A metal-only change gives the floorplan check
and the scan shift the list of spares it used, and a spare flip-flop that
becomes a register joins the nearest scan chain by rewiring (section
Metal-only change).

Protection. The spare stage runs between placement and the tree and saves its
own database, from which the tree stage starts. The clusters are placed FIRM
and the logic is legalized around them (about 400 cells moved, by at most 14
um), then repaired again. The gates and tie cells and the tie nets are
dont_touch, so repair and resizing leave them alone. The flip-flops are left
free of dont_touch, since the tree builder (which builds clk_cfg's tree)
stops on a held flip-flop. No repair acts on them, because their pins are all
tied and their outputs open. Where a spare and a logic cell break npc.2
together, the logic cell moves. The final stage holds every spare to the list
that the spare stage wrote (cell, location, orientation, FIRM) and fails on
any difference, and the floorplan check holds the placed spares to this
section.

I/O revision
------------

The revision moves the read port to the north edge, for a top that places the
factorization engine north of the block, and keeps everything else. It is a
script on the base's final routed database (``eco/smg_eco.tcl``), not a new
implementation, so that the clock tree, the macros, the power grid, the other
pins and the logic stay exactly the base's:

- The 50 read-port pins go to met2 on the north edge, 4.14 um apart (nine met2
  tracks), rd_en 20 um from the northeast corner as it was on the east edge,
  then westward in the base's north-to-south order. They span 203 um of the
  265 um kept free there.
- Only the moved pins' nets lose their wires and are routed again, globally
  and then in detail. Every other cell is locked around legalization and
  routing, so that only cells the script adds or resizes can move.
- Timing, slew and capacitance are judged on the global routes against the
  revision's budgets. Repair runs only on a violation and changes only the
  cells of failing paths. An antenna violation gets diodes and another
  routing pass.
- Every pair of neighbours whose nitride poly cut shapes break npc.2 is found
  from the cells' layouts (``flow/npc_pairs.py``), and the changed cell, or
  else the later one of the pair, is moved a site away.

The budgets rise from 5.5 to 6.1 ns at the read address and the estimate
stream and from 4.9 to 6.7 ns at read data. The read port sits at the
northeast corner under its region guide, so the north pins are no further
from its registers than the east ones were, and the base's read port had
4.4 ns of slack at its ports. The read data path keeps its register count, so
read data still returns within 4 cycles.

The revision's own checks (``make eco-checks``) hold what the requirements
freeze, beside sign-off's [frozen] comparison: the revision's SDC states at
least 6.1, 6.7 and 6.1 ns on every pin of those groups, the read pins lie on
the north edge in the base's order and every other pin equals the base's, the
supply nets' wires and vias equal the base's, at most 5% of the base's
standard cells are added, resized or moved, and both clocks' insertion and
skew lie within 5 ps of the base's.


Metal-only change
-----------------

Release 1.5 has the flag below in its RTL and lays both revisions out anew,
so this section describes release 1.4's change, which runs at that release's
commit.

Release 1.4 adds one status flag to both revisions of release 1.3 without
touching their base layers. STATUS bit 4, unheld_access, records a read or a
release that the read port sampled while no set was held: such a read returns
0 and such a release is ignored, so a sequencing fault downstream would
otherwise leave no trace at the register port. The flag stays set until the
next core reset. The change is made by one script (``eco/smg_fix.tcl``) on each
revision's 1.3 final database, from spare cells and new wires only, and the
RTL, model and testbench changes are patches in ``eco/fix`` that make applies
to copies.

Logic. In RTL terms the read port gains the register

- ``unheld_access <= unheld_access | ((rd_en | rd_release) & ~ready_next)``,
  reset by the core reset, where ready_next is rd_set_ready's next value,

and smg_regs returns it in bit 4 of the STATUS read value. A read or release
acts on a set only if rd_set_ready is high after the edge that samples it, so
the flag sets at that same edge exactly when the access finds no set. One
sampled at the edge at which rd_set_ready rises acts on the set and does not
set the flag. In gates:

.. list-table::
   :header-rows: 1

   * - cell
     - cluster
     - function
   * - inv_2
     - readeast
     - ready_next_n = ~ready_next
   * - o21ai_2
     - readeast
     - set_n = ~((rd_en | rd_release) & ready_next_n)
   * - inv_2
     - readeast
     - flag_n = ~flag
   * - nand2_2
     - readeast
     - next = ~(set_n & flag_n), the flag's D
   * - sdfrtp_1
     - readeast
     - the flag
   * - buf_4
     - readeast, spread08, spread04, sequencer1, builder0, spread13, spread14
     - repeaters from the read port to the register port
   * - and2_2
     - bridge
     - status = STATUS decode & flag
   * - or2_2
     - bridge
     - bit 4's read value | status

That is 14 of the 560 spares. The script finds every tapped net by query of
the names that synthesis kept. The read and release as sampled, and
ready_next, are the D inputs of the registers u_read_port.read_pin,
release_pin and rd_set_ready, after the input buffers and hold delay cells
that the flow gave the two pins. Bit 4's read value is the input of u_regs.rdata_hold[4]'s
next-state gate (an a22o that selects between the held value and the read
value) that has no other load, and the script checks that its cone reads
u_regs.pending_count[4] and u_regs.g_code[0].code[4]. The STATUS decode
(address 0x12) is one net in 1.3: the input paired, in the same AND term of
the read multiplexer, with every STATUS field register that an AND-OR gate
reads (commit_rejected and the two counters' bits). There are nine such
terms in 1.3. The script takes the net only if every such term gives it, at
least eight do, and its cone reads the six held address bits and nothing
else. The decode is not gated by the read
strobe, because the a22o already selects the read value only on a read, so
rdata_hold[4] changes only on a read, as before.

Placement. The flag goes on the read port side, in the readeast cluster, so
its next-state logic is local and the one long wire starts at a register with
the whole cycle to reach the register port. The read port is at the northeast
corner and rdata_hold[4] in the west block, about 3.4 mm apart. The wire runs
down the channel east of the response banks and along the south band, below
the bank row. It crosses the band between the macro rows only in its first
hop, east of both rows, and so stays out of the lanes' congestion: the
design review measured at most 59% of the tracks used along its long
segments, against 89% in the lanes' band. On the routed layouts, make
tracks-fix holds every gcell edge that a changed net crosses to the global
router's capacity. The flag's chain takes at most 63% there, and the worst
changed net, the STATUS decode in the register block, 84% of met4 as in 1.3
(run 023). The chain is 4,304 um long, about 300 um more
than the clusters' own distances, mostly for the detour to spread14. The script chains the free buf_4 spares, each the one
within 700 um that lies nearest the register port, after a first buffer in the
flag's own cluster so that the flag drives only its neighbours. Run 021 gives
these routed lengths and slews at the slow corner:

.. list-table::
   :header-rows: 1

   * - net
     - from
     - length (um)
     - worst slew (ns)
   * - u_read_port.unheld_access
     - flag
     - 26
     - 0.203
   * - unheld_access_0
     - readeast buf_4
     - 552
     - 0.272
   * - unheld_access_1
     - spread08 buf_4
     - 629
     - 0.467
   * - unheld_access_2
     - spread04 buf_4
     - 690
     - 0.392
   * - unheld_access_3
     - sequencer1 buf_4
     - 700
     - 0.493
   * - unheld_access_4
     - builder0 buf_4
     - 427
     - 0.331
   * - unheld_access_5
     - spread13 buf_4
     - 719
     - 0.443
   * - unheld_access_6
     - spread14 buf_4
     - 562
     - 0.343
   * - u_regs.read_value_4
     - bridge or2_2
     - 103
     - 0.194

Every slew is below a third of the 1.5 ns limit and no pin is over its
capacitance limit. The path from the flag to rdata_hold[4] takes 5.9 ns at
the slow corner (the seven buffers about 0.5 ns each) and has 5.43 ns of slack
with OCV and the 0.37 ns uncertainty. The flag's D is reached from rd_en and
rd_release within their port budgets, with 3.82 ns of slack on the base and
3.19 ns on the I/O revision, whose budgets are larger. The paths from the held
address into rdata_hold[4] keep their crossing bound of 10 ns. The worst of
them, 3.12 ns of slack, is bit 4's pending-code read, which now passes the new
or2_2 104 um away (4.56 ns in 1.3). The STATUS decode's own path has 4.88 ns
(run 021, design review).

Clock leaf. By the hookup rule (section Spare cells) the flag is ungated, so
it takes an ungated leaf buffer: the nearest clk_core leaf below its fanout
limit of 14 that already drives read port registers. That is clock_leaf_196,
a clkbuf_4 11 um from the flag with 7 sinks, now 8. Its slew at the slow
corner is 0.124 ns, and at the typical corner it rises from 69.3 to 78.1 ps,
against sign-off's 150 ps. The own clock report gives clk_core 3.346 ns
insertion and 0.503 ns skew on the changed base, against 0.506 ns in 1.3, and
0.501 ns on the changed I/O revision, against its own 0.503 ns, within 3.5 and
0.6 ns. Sign-off's skew over registers is 0.480 and 0.477 ns.

Reset. RESET_B joins the net that resets read_pin, a branch of the core
reset's buffer tree after the test-mode select, so the flag clears with every
core reset in both modes and a clk_cfg reset leaves it alone. Recovery and
removal are timed by sign-off on that net in both modes.

Hold. At the fast corner, on the extracted routes of run 021, the flag's D
has 0.289 ns of hold slack, rdata_hold[4] 0.295 ns and the two scan inputs
0.246 and 0.329 ns, all above the flow's 0.15 ns margin, so no hold buffer is
needed. The flag's D taps the pin registers' D nets after their hold delay
cells, so the port paths to it are no shorter than those to read_pin. The leaf's other seven sinks keep at least 1.28 ns at D and 0.25 ns at
their scan inputs.

Scan. The flag joins the chain of the nearest read port scan flop that
follows another one: it takes raw_word[5]'s scan input (raw_word[4]'s output)
and gives raw_word[5] its own output. Chain 6 grows from 1,235 to 1,236 flops,
and every register stays in a chain.

What is left. readeast keeps one sdfrtp_1, inv_4, buf_2, nor2_2, and2_2,
or2_2, a21oi_2, mux2_2 and the exclusive-OR cells, the bridge every kind but
and2_2 and or2_2, and readnorth and the registers cluster all of theirs.
spread08, spread04, sequencer1, builder0, spread13 and spread14 have no buf_4
left, so a second change across the die takes their buf_2 or another route.
A mux2_2 could have stood in for the flag's inverter and nand2_2, which would
have kept one more inverter at the read port.

I/O revision. The same script runs on smg_eco's final database. Its cells
are the base's, so it picks the same spares, leaf, chain position and
repeaters, and only the read port's pins and their wires differ.

Routing. Only the 32 nets whose pins change lose their wires (14 new nets,
the tapped nets, the clock leaf, the reset and scan enable branches, the chain
net, and the ties that the used spares leave) and are routed again, globally
and then in detail, with every cell locked. Timing, slew and capacitance are
judged on the global routes first, and the script stops on a violation. An
antenna violation is mended by routing alone, because a diode would be a new
cell: the global router found 4 on the long nets and put 6 layer jumpers in,
and the detailed routes have none. The script stops on any router or antenna violation and on any cell
that differs from the base in master, place or orientation.

Checks. Sign-off's [frozen] comparison keeps the base layers, the pins and
their order, the outline and the clock tree, with the flag named as the tree's
one new sink, and met5. Equivalence with the change's synthesized RTL proves
the new function. The floorplan check holds the unused spares to this plan
and the used ones to their 1.3 cell and place, and the scan shift runs
through the lengthened chain.


Speed grades
------------

The block gets a faster speed grade: clk_core at 98.304 MHz, a period of
10.172 ns, 1.2 times 81.92 MHz. One new base layout, and the I/O revision
made from it, will sign off at both grades. Everything else stays as the
specification has it, at both grades: the outline and the eight macros,
every port budget in ns, 0.37 / 0.05 ns of uncertainty and 5% OCV, insertion
and skew per domain, clk_cfg at 40 MHz and scan shift at 25 MHz, IR drop,
layers, throughput, and the two fixed latencies. A response read reaches its
accumulator 6 cycles after the macro captures the address, and read data
returns 4 cycles after the address. Both are at their limit (Gram pipeline,
Read port), so no register stage can be added on either path.

Release 1.4's routed revisions, timed at 10.172 ns with sign-off's
extraction (run 025), miss setup by 1.708 ns at 650 endpoints, all of them in
the lanes and the builder's sums. Hold, the shift mode and every other class
meet. The faster grade's constraints are constraints/smg_func_fast.sdc, which
reads the functional constraints and defines clk_core anew, so each budget
and bound stands once for both grades.

Stage budgets
~~~~~~~~~~~~~

A register path at 10.172 ns and ss has the period less 0.37 ns of
uncertainty and the capturing register's setup time (0.24 to 0.66 ns, 0.45 ns
typical), plus the capture clock's latency less the launch clock's and the
reconvergence credit. Out of that come the launching register's clock to
output (0.7 to 0.95 ns) and the logic. With the tree as it is, the logic of a
lane or builder path gets 8.2 to 8.6 ns, against 10.2 to 10.7 ns at
12.207 ns. The table gives each class's worst path in run 025 and the change
that brings it within budget. Logic and budget are in ns.

.. list-table::
   :header-rows: 1

   * - class, edge
     - logic / budget
     - change for the faster grade
   * - lane partial products, R+4
     - 9.88 / 8.17
     - Synthesis against the faster grade's constraints, which builds the
       four 10 x 10 products with carry networks in place of ripple chains of
       full adders (5 of them, 4.47 ns, on the worst path). Each lane gets
       its own copy of the broadcast side register (Power below), so the
       stage starts inside the lane.
   * - builder sums
     - 10.06 / 8.35
     - Synthesis as above (9 full adders, 6.69 ns, today), and one copy of
       window_antenna for each of the four slices, which removes the four
       inverters (0.82 ns) that buffer the antenna select. The builder is on
       neither fixed latency, so a further stage between the window and the
       quad sums may be added if the copies do not suffice; it lengthens a
       build by one cycle of 2,704 a set.
   * - lane product, R+5
     - 10.12 / 8.64
     - Synthesis as above: the two 19-bit sums now ripple through 13 full
       adders (8.39 ns).
   * - lane accumulator loop, R+6
     - 9.58 / 8.39
     - The loop is one cycle and takes no stage. Synthesis as above gives
       the 26-bit adds carry networks. The clear and edge selects are decoded
       from the tags at R+5 into registers, one copy for each of main I,
       main Q, edge I and edge Q, so that the loop holds only the add and a
       two-way select of registered controls (in synthesis at 10.172 ns
       acc_valid reaches 41 loads through one inverter). The loop's own add
       (main_i back to main_i) is at -0.684 ns today, so it needs the carry
       networks as well. Neither latency changes.
   * - row writer
     - 8.29 / 8.34
     - The worst path runs from out_shift through the decode of the rounding
       constant into the main plus edge add. The rounding constant gets a
       register of its own, loaded with the set's configuration behind a
       clock gate, so it is static during a set. The writer's latency is not
       fixed, and it has at least 30 cycles for at most 16 writes a group.
   * - broadcast hub, R+2
     - 7.76 / 7.99
     - One copy of the sequencer's bcast_bank select for each half of the
       hub, in place of 3 buffers (1.77 ns).
   * - read port address to the output buffers, T to T+1
     - 8.57 / 9.04
     - None. The class meets at +0.468 ns (+0.458 ns in the I/O revision).
       A copy of the address registers beside one output pair would not
       help: the two macros of a pair stand 1,283 um apart, and a copy far
       from the port moves the distance onto the revision's rd_addr input
       path, which has 2.74 ns from the pin.
   * - SRAM read data to the read-data registers, after the falling edge
     - 2.78 / 3.71
     - None. The path loses half of the 2.035 ns, since data leave after the
       falling edge, and keeps 0.93 ns. The read-data registers stay beside
       each port. Like every SRAM figure here it is an estimate, since the
       SRAM views are typical only.
   * - clock-gate enables and test enables
     - 7.72 / 8.07 and 5.38 / 5.69
     - None. The gates sit 0.4 to 0.6 ns earlier on the tree than the
       registers; the worst enable is the core reset opening an SRAM gate
       through the reset tree (+0.35 ns), and the worst test enable scan_en
       at 30% of the period (+0.30 ns).
   * - register port crossings
     - 5.71 / 8.78
     - The bounds of the handshake and of the resets fall from 10.0 to
       9.0 ns at both grades. Each must keep a held value within one clk_core
       period less margin, and 10.0 ns leaves 0.172 ns at 10.172 ns, less
       than the 0.37 ns uncertainty. The worst crossing then keeps 2.07 ns
       (5.71 ns against 7.78 ns). The same bounds are read by the shift mode,
       whose only reported setup path is such a bound: it keeps 2.07 ns
       instead of 3.07 ns. The scan enable's bound into clk_cfg is an
       asynchronous input's and stays at 10.0 ns.

Every class above also gains from the repair, which runs against the faster
grade's constraints from placement on. The macros and the pins stay where
they are. The classes that miss lie inside the lane band and the builder,
and the wires of their worst paths take 0.03 to 0.06 ns, so no macro or pin
move would shorten them.

Synthesis at 10.172 ns (run 025, not placed) gave 34,612 cells against
33,238 (+1,374) and 4,378 um2 more cell area (+1.2% of the logic), and its
own estimate met every path, with the accumulator loop as the limit at
0.000 ns. So the loop's registered selects are part of the plan from the
start, and the copies above are added in the RTL. Synthesis and the flow
read the faster grade's constraints, and the slower grade meets with the
same netlist.

Ports
~~~~~

An output's budget runs from the mean clock arrival at the registers, so the
launching register's place on the tree counts on every port path. At
10.172 ns an output register has the period less 0.37 ns and the outside
delay: 4.90 ns in the base (4.9 ns outside) and 3.10 ns in the I/O revision
(6.7 ns outside) for its latency above the mean, clock to output and the
path to the pin.

.. list-table::
   :header-rows: 1

   * - port group
     - budget outside (ns)
     - slack at 12.207 ns
     - slack at 10.172 ns
   * - read data and set ready, base (east)
     - 4.9
     - +4.208
     - +2.173
   * - read data and set ready, I/O revision (north)
     - 6.7
     - +2.378
     - +0.343
   * - read address, release, base / revision
     - 5.5 / 6.1
     - +3.752 / +3.128
     - +1.717 / +1.093
   * - estimate stream, base / revision
     - 4.9 / 6.1
     - +4.532 / +3.332
     - +2.497 / +1.297
   * - est_ready
     - 4.9
     - +5.146
     - +3.111

The I/O revision's north outputs are the tightest. Their worst, rd_set_ready,
is launched 0.20 ns before the mean arrival and takes 0.95 ns to its output,
then two clkbuf_1 repeaters (1.39 ns) and the output buffer (0.60 ns). The
repeaters are the base's: the same register also drives rd_set_ready's
loads inside the block (6 at its output, 5 more after the first repeater).
A launch 0.2 ns after the mean instead of before would leave -0.055 ns. So
the new base's RTL gives rd_set_ready a register of its own for the pin,
loaded at the same edge from the same value, so that it drives only the
output buffer and the next scan flop, as rd_data's and rd_set_codes'
registers already do. No latency changes. The revision may not touch the
tree, so the base's tree and this register decide the margin, and the north
outputs must keep at least 0.3 ns at 10.172 ns in the revision.

The register port runs on clk_cfg, which does not change.

Power
~~~~~

Our own goals, with 6 mW assumed for each SRAM at both grades, are the
sustained workload at 81.92 MHz within 100 mW, as now, and at 98.304 MHz
within 120 mW, the same energy a set. Release 1.4's base draws 98.64 mW at
81.92 MHz, and scaled to 98.304 MHz with the same activity a cycle
108.76 mW (run 025).

One layout serves both grades, so whatever the faster grade adds is paid at
81.92 MHz too, where 1.36 mW is left. The extra cells go where the time is
short: the carry networks of the lanes' three stages and of the builder's
sums, the accumulator loop's registered selects, the copies of the antenna
select and the hub select, the pin register of rd_set_ready and the row
writer's rounding constant. The builder's pipeline clock runs in 8.4% of
the workload's cycles and its sums change only during builds, so its cells
cost little. The lanes switch in every cycle of a Gram phase, so nearly all
of the extra power is there. At release 1.4's average of 0.35 uW for each
combinational cell at 81.92 MHz, the trial's 1,374 cells would add 0.5 mW;
we count 1.0 mW, since adder cells in the lanes switch more than the average
cell. Repair will add buffers as well, since the trial's netlist starts
further from timing than release 1.4's did (synthesis's total negative
slack -290.8 ns against -177.3 ns), and repair buffers draw 5.00 mW today.
The repair buffers' power has also moved by 0.09 to 0.6 mW between
releases (Power). These costs together take the 1.36 mW.

So the new base pays for them in its RTL from the start. Each lane gets its
own copy of the broadcast side register in place of the two shared ones,
loaded behind the lane's operand gate, so that a lane that is not live
holds its multipliers still. Today they follow the broadcast side in every
cycle of a Gram phase, and a third of the workload's lane cycles are not
live. The copy also starts the partial products at a register inside the
lane, which the worst class needs. Every new register is gated with the
stage it belongs to, and the rounding constant loads only with a set's
configuration. Sign-off's power on the new base decides: at most 100 mW at
81.92 MHz and 120 mW at 98.304 MHz, with the figures and the held lanes'
saving in the run record. Power and the SRAM views' share of it are
estimates, since the views are typical only.

Release 1.4's change
~~~~~~~~~~~~~~~~~~~~

Release 1.5's base already has STATUS bit 4 (unheld_access) in its RTL, model
and testbench, so the metal-only change's script is not run on the faster
grade's base either. Its spare clusters are placed as planned (Spare cells),
with every spare cell free.

Hold
~~~~

Hold is judged once at ff for both grades, since a same-edge check does not
depend on the period. The flow repairs to a 0.15 ns margin on its own
extraction; on sign-off's, run 025 reads the worst hold at +0.129 ns in the
functional mode and +0.101 ns in shift, at both periods, with 3,263
endpoints under 0.15 ns. The hold delay cells on the input ports (1.37 ns on
est_data, 0.83 ns on rd_release in the revision) cost setup at the faster
grade, and those inputs keep 1.30 and 1.09 ns there.

Resets, accesses after a reset and shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset in mid-traffic and an access in the first cycle after each
reset ends are timed as before: the reset synchronizers and the register
bridge's handshake count clk_core edges, not time, and the testbench runs
them at both periods (run 024). The shift mode keeps its 40 ns clocks at
both grades. It shares the crossing bounds of 9.0 ns (Stage budgets), and
keeps +2.07 ns setup and +0.101 ns hold with them.

Sign-off
~~~~~~~~

The new base and its revision get two more configurations, smg_fast and
smg_eco_fast, on the same layouts as smg and smg_eco: the specification's
limits as they are, the functional mode from constraints/smg_func_fast.sdc (the
revision's from its patched copy), the shift mode unchanged, a design file
whose clk_core period and target are 10.172 ns, so that the bench and the
power run at that period and the constraints are held to it, and a power
goal of 120 mW in place of 100 mW. The specification's limits bound
clk_core's period at 12.207 ns at most, which 10.172 ns meets, so they do
not hold the faster grade to its own period. Until they name 10.172 ns, the
faster grade's period rests on the design file's target. CI runs the bench
at both periods.

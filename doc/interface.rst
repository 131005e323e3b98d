Interface of the ofdr block
===========================

This is what the block does at its ports and registers. It is written to
verify from: every number and rule that a testbench needs is here once.
The arithmetic of the data path is defined by the reference model's
numerics module (``model/numerics.py``), which the RTL follows bit for bit.

Cycles
------

Times are counted in rising edges of ``clk``. "At edge t" means that the
signal is sampled, or becomes visible to the next register, by the rising
edge t. An ADC sample is accepted at edge t when ``adc_valid`` is 1 at
that edge. A result word is sent at edge t when ``res_valid`` is 1 at that
edge; the receiver registers it there.

Ports
-----

=================== ===== ====== ==========================================
Port                Dir   Width  Function
=================== ===== ====== ==========================================
``clk``             in    1      compute clock, 130 MHz
``rst_n``           in    1      compute reset, active low, asynchronous
``hclk``            in    1      fabric clock, 65 MHz, asynchronous to clk
``hresetn``         in    1      bus reset, active low, released on hclk
``adc_valid``       in    1      sample valid (clk)
``adc_sweep``       in    1      first sample of a sweep (clk)
``adc_beat_i``      in    14     beat signal, in phase, two's complement
``adc_beat_q``      in    14     beat signal, quadrature
``adc_aux_i``       in    14     auxiliary interferometer, in phase
``adc_aux_q``       in    14     auxiliary interferometer, quadrature
``res_valid``       out   1      result word valid (clk)
``res_data``        out   64     result word
``ahb_hsel``        in    1      AHB-Lite select (hclk)
``ahb_haddr``       in    16     byte address
``ahb_htrans``      in    2      transfer type
``ahb_hwrite``      in    1      write
``ahb_hsize``       in    3      transfer size, only 3'b010 is accepted
``ahb_hwdata``      in    32     write data
``ahb_hready``      in    1      previous transfer finished
``ahb_hrdata``      out   32     read data
``ahb_hreadyout``   out   1      transfer done
``ahb_hresp``       out   1      0 OKAY, 1 ERROR
``scan_en``         in    1      scan shift enable
``scan_mode``       in    1      scan mode, bypasses the reset synchronizer
``scan_in``         in    16     scan chain inputs
``scan_out``        out   16     scan chain outputs
=================== ===== ====== ==========================================

The ADC bus is valid-only: the block never stalls it. The result stream is
valid-only as well, and the receiver must take one word at every edge.
``scan_en`` and ``scan_mode`` must be 0 in functional operation.

Parameter ``LANES`` (1 to 4) gives the number of gate lanes, K.

Sweeps and points
-----------------

A sweep starts at a sample with ``adc_sweep`` = 1 (the mark). Samples
before the first mark after reset produce nothing. From the mark on,
every accepted sample is processed as follows.

1. The aux phase ``z`` is the CORDIC phase of (``adc_aux_i``,
   ``adc_aux_q``) in 2^-16 turn (``cordic_phase``).
2. At the mark, the point taken is the beat sample itself, scaled by 4
   (``mark_point``). It is the first point of the new record. No crossing
   is computed for the step into the mark sample.
3. For every later sample n, the step from the previous accepted sample
   gives zero, one or two quarter-turn crossings (``crossings``). For
   each crossing in order, mu is the quotient of its numerator by the
   step's magnitude (``fraction``), and the point is the cubic Farrow
   interpolation of the beat, I and Q separately, over the last four
   accepted samples x[n-3], x[n-2], x[n-1], x[n] (``farrow``). The sample
   history holds every accepted sample, before the first mark too, and is
   zero after reset.

Steps of half a turn or more alias in the unwrap, so crossings are only
counted right for steps below half a turn.

Point queue. Each mark and each crossing is an event, and events wait in
an eight-entry queue for the one divider and interpolator. The front end
behaves exactly as follows:

- The events of sample n accepted at edge t are appended at edge
  t + Q, in order, where Q is a constant of the RTL.
- At each edge, first the oldest event that was in the queue before
  that edge leaves, then the new events are appended.
- A crossing event is appended only while the queue then holds at most
  seven events; otherwise it is skipped and counted. A mark event is
  always appended (it never finds more than seven waiting).
- An event that leaves at edge u reaches the sweep buffer at edge
  u + P. With an empty queue, a point therefore reaches the buffer
  ``FRONTEND_LATENCY`` = Q + 1 + P edges after its sample.
- A skipped event is counted at the edge where it would have reached
  the buffer had it left at once: its sample's edge plus
  ``FRONTEND_LATENCY``.

A sweep of full rate (one quarter turn per sample) and steps that
alternate between zero and two crossings keep at most one event waiting.

Records
-------

Each point that reaches the buffer belongs to the record opened by its
sweep's mark. Let T be the edge at which a sweep's first point reaches the
buffer. The sweep mark reaches the buffer at edge T - 1.

- A record commits at the edge where its 1,024th point reaches the
  buffer (a full record), or at the edge T - 1 where the next sweep's mark
  reaches the buffer, if it has fewer points by then (a short record).
- Points of a record after its 1,024th are dropped and counted.
- A record that commits less than 1,024 edges after the previous accepted
  commit is dropped whole and counted. The first commit after reset is
  always accepted. Only accepted records are transformed.
- A short record of C points is transformed with zeros at points C to
  1,023.
- Sweep numbers count accepted records from 0 after reset, modulo 256.

The latency reference of a record is its commit edge c. The trailer of an
accepted record is sent at edge c + L exactly, where L = ``LATENCY`` of the
RTL's parameter package (2,160, at most 2,200). In ADC-port terms the
trailer of a full record leaves L + ``FRONTEND_LATENCY`` + w edges after
the sample of its last point, and that of a short record
L + ``FRONTEND_LATENCY`` - 1 + w edges after the sample of the next mark,
where w is that event's wait in the point queue (zero unless the queue
was backed up). With ``FRONTEND_LATENCY`` = 27 and an empty queue these
are 2,187 and 2,186 edges.

For a short record this reference is the closing mark, not its last
point. The block cannot know that a point is the last one of a sweep
until the next mark arrives, so this is the earliest edge at which the
record can be known to be complete.

Counters. Three counters accumulate in buffer time and are reported in
the trailer of the next accepted record, then cleared. An event counts
toward the trailer of the accepted commit at or after its edge.

=================== ============================================ ========
Counter             Counts                                       Width
=================== ============================================ ========
records dropped     records dropped by the spacing rule          4, sat.
points dropped      points after the 1,024th of a record         12, sat.
points skipped      crossing events skipped by the point queue   12, sat.
=================== ============================================ ========

Transform and gates
-------------------

The record is transformed by ``forward_transform``. Bin 0 of an accepted
record reaches the lanes' inputs at edge c + ``BIN0_DELAY``; that edge is
the lane's sweep boundary, and bins follow at one an edge.

Each lane has a 32-entry gate table. An entry holds an enable bit and a
start bin; its gate is bins start to start + 31. At a sweep boundary the
lane takes, for the whole sweep, its committed table, its freeze bit and
the power shift. Which writes reach a given boundary is set out under
Commit and freeze at the boundary. For each valid entry in index order the lane windows
the gate, transforms it back and forms the 32 powers
(``gate_spectrum``, with the power shift of ``CONTROL``). A frozen lane
writes no spectra and sends no results for that sweep.

The centroid is found in the lane's own copy of the 32 powers, so the
next gate may start at once. The spectrum memory keeps, for each entry,
the powers of the last sweep for which the entry was valid and the lane
not frozen.

Result stream
-------------

Every gate of every accepted record on a lane that is not frozen gives one
result word. After the results of a record, its trailer is sent at
c + L. Results of one lane leave in entry order. The order of results from
different lanes is free. Results carry their sweep number, and the
trailer of sweep s may come before or after results of sweep s + 1.

The result of the gate at start bin s is ready in its lane at edge
c + 1,153 + s, which is 72 edges after the gate's last bin reaches the
lane (c + 1,081 + s). It is sent at most 5 edges later. Results of
several lanes that are ready at the same edge are sent one an edge, so the
last gate (s = 992) is ready at c + 2,145 and sent by c + 2,150. For
example, with a gate at 992 on each of three lanes, the three results
leave at c + 2,147, c + 2,148 and c + 2,149, and the trailer at c + 2,160.

Gate result (``res_data[63:62]`` = 2'b01):

========= ===== ==============================================================
Bits      Field Meaning
========= ===== ==============================================================
63:62     kind  2'b01
61:54     sweep sweep number
53:52     lane  lane k
51:47     entry table entry
46:32     pos   peak position in the gate, Q5.10 (unsigned, modulo 32 bins)
31:16     power power at the peak index
15        zero  1 when the five powers sum to zero; pos is then index * 1024
14:10     index peak index, the first maximum of the 32 powers
9:0       start the gate's start bin
========= ===== ==============================================================

Trailer (``res_data[63:62]`` = 2'b10):

========= ======= ============================================================
Bits      Field   Meaning
========= ======= ============================================================
63:62     kind    2'b10
61:54     sweep   sweep number
53:43     count   points in the record, 1 to 1,024
42:39     frozen  bit k: lane k was frozen for this sweep
38:35     rdrop   records dropped since the previous accepted commit (sat.)
34:23     pdrop   points dropped (sat.)
22:11     pskip   points skipped (sat.)
10:0      zero    0
========= ======= ============================================================

Host registers
--------------

The AHB-Lite port accepts only word transfers (``ahb_hsize`` = 3'b010)
at word-aligned addresses. Every register lives in the compute domain and
is reached through the bridge, so each NONSEQ or SEQ transfer takes wait
states. IDLE and BUSY transfers get a zero-wait OKAY.

================ ================= ==== ===================================
Address          Name              Kind Contents
================ ================= ==== ===================================
0x0000           ID                RO   [31:16] 0x0FD2, [15:8] metal
                                        revision, [3:0] LANES
0x0004           CONTROL           RW   [4:0] power shift, reset 0
0x0008           STATUS            RO   [3:0] commit pending per lane,
                                        [7:4] frozen at the last boundary,
                                        [23:16] number of the last accepted
                                        sweep, [27:24] records dropped
                                        before it (its trailer's rdrop),
                                        both from its commit edge on,
                                        reset 0
0x000C           COMMIT            RW   write 1 to bit k: commit lane k;
                                        reads the pending bits
0x0010           FREEZE            RW   [3:0] freeze request per lane
0x0014 + 4k      REJECT_k          RO   bit e: enabled entry e failed the
                                        check at lane k's last commit
0x1000 + 0x80k   GATE_k[e]         RW   [31] enable, [9:0] start bin of
  + 4e                                  entry e (shadow table)
0x8000 + 0x800k  SPECTRUM_k[w]     RO   w = 16e + n/2: [15:0] power n
  + 4w                                  (n even), [31:16] power n + 1
================ ================= ==== ===================================

Unused bits read 0 and are ignored on writes, except in COMMIT, where
any set bit at or above LANES gives ERROR. FREEZE bits at or above LANES
read 0.

Dropped records in STATUS. STATUS[27:24] holds the rdrop field of the
trailer of the last accepted record: the records dropped by the spacing
rule since the accepted commit before it, saturating at 15. The field is
loaded at each accepted commit edge c, together with [23:16], so a read
with access edge D > c sees the new value and one with D <= c the old
one. A dropped record leaves the field as it is, and its count shows only
from the next accepted commit on. ``rst_n`` clears the field to 0. For
example, a full record is accepted at c with no drop before it, the next
two records are dropped, and a third is accepted at c + 1,100. A STATUS
read with its access edge from c + 1 to c + 1,100 returns 0 in [27:24],
and one at c + 1,101 or later returns 2. The two drops do not show in
between.

Metal revision. ID[15:8] is 1 in this release. It is raised by one for
every change that is made on the metal layers alone, so that firmware can
tell such a revision of the chip from the one before. Release 2.3 reads 0,
and release 2.4, which adds STATUS[27:24], reads 1. ID[7:4] read 0.

ERROR responses. These get the two-cycle ERROR response and change
nothing:

- a transfer with ``ahb_hsize`` other than 3'b010, or an address not a
  multiple of 4;
- an address outside the map, or of a lane at or above LANES;
- a write to a read-only register (ID, STATUS, REJECT, SPECTRUM);
- a COMMIT write with a bit at or above LANES;
- a write to GATE_k, or a COMMIT write with bit k, while lane k's commit
  check runs or its commit is pending;
- any transfer while the compute side is in reset.

The first three are decided in the address phase. The others are decided
by the compute side, and the ERROR follows the wait states.

Commit. A COMMIT write checks lane k's shadow table in entry order. An
enabled entry is valid when start <= 992 and start >= s + 32, where s is
the start of the last valid entry before it (the first valid entry needs
only start <= 992). Rejected entries are set in REJECT_k, produce no
results and do not move s. The checked table is pending until lane k's
next sweep boundary, where it becomes the committed table and the pending
bit clears. The write itself completes once the check is done.

Spectrum reads. Port B of each spectrum memory serves the host alone. A
read of the word that the lane writes in the same cycle is held one cycle
and returns the new value. A read during a lane's writes may therefore
see a spectrum partly updated. The lane writes the two powers of a word
at different edges, so one read can return a new and an old power.
Freeze the lane first to read a consistent set: once STATUS shows the
lane frozen at a boundary, and the previous sweep's last gate has left
(c + L of that sweep), the lane's memory holds one sweep's spectra and
stays unchanged.

Read data. ``ahb_hrdata`` changes only at the end of a read that gets
OKAY, and then holds that word until the next such read ends. Writes,
IDLE transfers and every ERROR response leave it unchanged, and it reads 0
during and after ``hresetn`` until the first read.

Bridge timing
~~~~~~~~~~~~~

The compute side carries out each transfer that passes the address-phase
checks at one clk edge, its access edge D. The request level rises at the
address phase of a read, and one hclk cycle later for a write, whose data
come in the data phase. It crosses a two-stage synchronizer, so D is the
third clk edge after the first clk edge that follows the rise. A request
rises only once the previous handshake is back to low: with hclk at half
the clk rate, no earlier than the third hclk edge after the last transfer
that raised a request completed, or after its first ERROR cycle if it
ended with ERROR (the second at some phases), and only after clk runs
again if clk stopped with the acknowledge high. D then moves later by as
much. A transfer refused before its request rises, such as every one
refused in the address phase, makes no handshake.

============================ =================================================
Transfer                     At the access edge D
============================ =================================================
read of a register           returns the value before edge D (an update at D
                             or later is not seen)
CONTROL or FREEZE write      the register changes at D
GATE write                   refused with ERROR if lane k's commit check ran
                             or its commit was pending before D, else written
COMMIT write                 refused with ERROR as listed above; a write of 0
                             changes nothing and is acknowledged at D; else
                             the check runs over the next 32 edges and the
                             table is pending from edge D + 33
============================ =================================================

The acknowledge is raised at D, at D + 2 for a GATE read, at D + 4 for a
spectrum read (up to D + 6 when it meets the lane's writes) and at D + 34
for a COMMIT write that is accepted. The bus side samples it at the first
hclk edge after that and completes the transfer three hclk edges later.

Because the clocks are asynchronous, D is known to within the phase of
hclk. For a transfer whose address phase falls in the hclk period after
clk edge e (hclk at half the clk rate, or up to 1% slower), D is one of
three edges:

========= ===================
Transfer  Access edge D
========= ===================
read      e + 4 to e + 6
write     e + 6 to e + 8
========= ===================

For example, a FREEZE write whose address phase follows clk edge 1000
changes the FREEZE register at edge 1006, 1007 or 1008. In silicon the
synchronizer may resolve one clk edge later than in simulation, so
firmware should allow one more edge than these figures.

Commit and freeze at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane samples its inputs at its boundary edge b (c + ``BIN0_DELAY``).
A FREEZE or CONTROL write applies from the sweep of b when its access edge
is before b (D < b), and from the next sweep otherwise. A COMMIT write
applies from that sweep when its check has ended before b (D + 33 < b).
A boundary that comes during the check takes the old table, and the
checked table then stays pending until the next boundary. A STATUS read
shows the frozen and pending bits of every boundary before its access
edge.

With the timing above, a write issued near a boundary has two possible
outcomes only when b falls within its three possible edges. A FREEZE write
after clk edge e is certainly taken at b when e <= b - 9, certainly not
when e >= b - 6, and either way at e = b - 8 or b - 7. For a COMMIT write
the edges are 33 earlier (taken at e <= b - 42, either way at b - 41 and
b - 40). These figures hold for a write whose request is not held back by
the transfer before it, for example one whose address phase is at least
three hclk cycles after the previous transfer completed.

Resets
------

=========== ========= =====================================================
Reset       Minimum   Effect
=========== ========= =====================================================
``rst_n``   16 clk    Clears the compute domain: front end, records,
                      transform, lanes, results and every register of the
                      map. The spectrum memories are not cleared: a
                      SPECTRUM word reads undefined until its lane writes
                      it after the reset. The ADC bus is ignored and
                      ``res_valid`` is 0.
                      Every host transfer gets ERROR. The bus side keeps
                      running.
``hresetn`` 8 hclk    Clears the AHB-facing registers. The compute side
                      keeps processing sweeps and sending results.
=========== ========= =====================================================

Both clocks must keep running while either reset is low. With ``clk``
stopped during ``hresetn``, the bus side can take a stale acknowledge
after the release and answer the first read with stale data.

``rst_n`` is applied asynchronously and released through a two-stage
synchronizer. If ``rst_n`` is first seen high at edge r, ADC samples are
accepted from edge r + 2 on. A sweep in progress when ``rst_n`` rises
produces nothing; the first record opens at the next mark.

The compute side is in reset from the fall of ``rst_n`` until its reset
synchronizer releases at clk edge r + 1. Its reset flag falls at edge
r + 2 and reaches the bus side through a two-stage synchronizer on hclk.
Let k be the first hclk edge after clk edge r + 2. A transfer whose
address phase is at hclk edge k + 2 or later is served, and one at k + 1,
or at any earlier edge since ``rst_n`` fell, gets ERROR. With hclk at half the clk rate, k + 2 is the third
or fourth hclk edge after clk edge r. A transfer never gets OKAY when the
compute side was in reset at any time between its address phase and the
hclk edge where its acknowledge is first sampled, which is the third
hclk edge before the one that completes it. A transfer whose address phase
is at or before hclk edge s + 1, where s is the edge at which the bus side
first samples the flag high, gets ERROR unless its acknowledge was sampled
at or before s. Its first ERROR cycle is then seen at edge s + 3. Apart
from the COMMIT and GATE write errors, this is the only ERROR that follows
wait states.

``hresetn`` is taken directly by the AHB-facing registers. A transfer
whose address phase is at the first ``hclk`` edge with ``hresetn`` high is
served. At an edge with ``hresetn`` low the bus side takes nothing: a
NONSEQ there (which AHB-Lite does not allow during reset) sees
``ahb_hreadyout`` high, completes as a zero-wait OKAY at the next edge and
has no effect. The request crossing is a four-phase handshake, so a request
level cut by either reset is never taken as a new one. After either reset
ends, the bridge waits until both levels are low before it starts a
transfer, and answers with wait states meanwhile. With resets of at least
the minimum length both levels are low when the reset ends, so the first
transfer has the normal timing.

Each reset in each phase of a host transfer:

=============================== ===========================================
Phase                           Outcome
=============================== ===========================================
``rst_n`` low before the        ERROR; nothing changes
request leaves
``rst_n`` low after the request ERROR; a write may have taken effect
leaves, before the acknowledge  before the reset, and is then cleared by it
reaches the bus side
``rst_n`` low after the         the transfer completes as it would
acknowledge reaches the bus     without the reset (OKAY with the data)
side
The compute reset and the       the acknowledge wins: the transfer
acknowledge reach the bus side  completes (OKAY with the data); an access
on the same ``hclk`` edge       refused for another reason still gets ERROR
(only when both synchronizers
resolve a reset at the sampling
edge itself, since ``rst_n``
clears the acknowledge at once;
a reset before that edge gives
ERROR)
``hresetn`` low at any phase    the transfer is abandoned with the bus; a
                                write may or may not take effect (the order
                                is free)
=============================== ===========================================

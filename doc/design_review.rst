Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each fault found is listed here with its failing case, the fix
taken into the specification, and the testbench run or flow run that
covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 500-point sweep commits about 502 edges after a full one while the transform is still busy, so its trailer would leave late.
     - serious
     - A record committing less than 1,024 edges after the previous accepted commit is dropped whole and counted.
     - bench ``records``
   * - R2
     - With a level sweep flag, full sweeps are at least 1,025 edges apart and the throughput goal is missed.
     - serious
     - ``adc_sweep`` marks the first sample of a sweep.
     - bench ``workload`` (``sweep_cycles``)
   * - R3
     - For short records the last point cannot be known before the next mark, so latency from the last point varies.
     - serious
     - The reference of a short record is the closing mark; the interface document states it and gives L in ADC-port terms.
     - bench ``records``
   * - R4
     - A transfer right after ``hresetn`` rises is lost behind a release synchronizer.
     - serious
     - The AHB-facing registers take ``hresetn`` directly; ADC samples are taken from the third edge after ``rst_n`` rises.
     - bench ``resets``, ``reset_phases``
   * - R5
     - Table {992, 0, 32} accepts entry 2, whose bins pass before entry 0 ends, so the sequencer waits a sweep.
     - serious
     - Each enabled entry is checked at commit against the last valid entry before it; rejects show in REJECT_k.
     - bench ``tables``
   * - R6
     - A lane-wide freeze at the lane's boundary cuts the previous sweep's last gates.
     - serious
     - Freeze and commit are latched with the sweep at the lane input and carried with each gate.
     - bench ``boundary``
   * - R7
     - The centroid's read-back on port B collides with the next gate's writes.
     - serious
     - The centroid reads a 32x16 flip-flop copy; port B serves the host alone.
     - bench ``tables``, ``host``
   * - R8
     - Turned records cannot be reached by the grid or router.
     - serious
     - No macro is turned; the records form a back-to-back island.
     - floorplan check, grid check
   * - R9
     - The SRAM read path has 0.12 to 0.19 ns of slack and no skew budget.
     - serious
     - Capture flops at the DOUT pins; each macro clock tapped about 0.3 ns early.
     - placement timing report (SRAM read paths)
   * - R10
     - A response register fed only by registered inputs cannot answer IDLE with zero wait.
     - serious
     - A small address-phase decode feeds the response registers.
     - bench ``host`` (protocol assertions)
   * - R11
     - No room on the south edge for a fourth spectrum memory.
     - serious
     - At K = 4 it stands alone in the east-centre, pins south.
     - floorplan check at the chosen K
   * - m1
     - The clock pin was placed twice in the plan.
     - minor
     - The clock enters in the south pin gap.
     - clock tree insertion report
   * - m2
     - The cell ceiling exceeds what sign-off fits.
     - minor
     - K is lowered if the count passes about 150,000.
     - first synthesis count in runs
   * - m3
     - Gate-error results could push the trailer past 2,200.
     - minor
     - Rejected entries produce no results (R5).
     - bench ``tables``
   * - m4
     - (-32,768, -32,768) rotated by 45 degrees overflows.
     - minor
     - Saturation in the rounding stage.
     - bench ``corners``
   * - m5
     - One sweep then idle input leaves bins in the delays.
     - minor
     - Each unit's enable lasts until its last output.
     - bench ``records``
   * - m6
     - ``rst_n`` during a handshake gives OKAY with reset data.
     - minor
     - Held words have no reset; each outcome is specified.
     - bench ``reset_phases``
   * - m7
     - A reset released mid-sweep opens a partial record.
     - minor
     - A record opens only at a mark.
     - bench ``resets``
   * - m8
     - An aux step of 0.6 turn unwraps as -0.4 turn.
     - minor
     - The skip count holds only below half a turn (stated).
     - bench ``frontend``
   * - m9
     - Port registers need a skew budget.
     - minor
     - 0.3 ns about the mean at every corner.
     - clock tree skew report
   * - m10
     - SRAM input hold is worst at the slow corner.
     - minor
     - Early macro clock and hold repair at both corners.
     - hold after repair, both corners
   * - m11
     - Delay total and broadcast length misstated.
     - minor
     - 1,022 edges of delay; about 3 mm of broadcast.
     - specification
   * - N1
     - Aux phase ripple of 2% gives two crossings on some samples and none on others; skipping the second loses half the points.
     - serious
     - Crossings wait in an eight-entry queue in front of the divider and interpolator; a skip is counted only when the queue is full.
     - bench ``frontend``
   * - N2
     - A 16-bit power with no stated scale rounds 96 equal gratings to zero, or overflows on one full-scale one.
     - serious
     - A power shift in CONTROL, rounded half to even and saturated.
     - bench ``corners``
   * - N3
     - A full sweep that follows a short record commits 1,023 edges after it and is dropped.
     - serious
     - The mark gives a point at the marked sample and reaches the buffer one edge ahead of it, so the short record commits one edge earlier.
     - bench ``records``
   * - N4
     - Shadow writes during a pending commit activate an unchecked table.
     - serious
     - GATE writes and commits get ERROR while the lane's commit is pending; STATUS shows the pending bits.
     - bench ``boundary``, ``host``
   * - N5
     - A halved difference of 32,767 and -32,768 rounds to +32,768 and wraps.
     - serious
     - Every butterfly saturates after rounding.
     - bench ``corners``

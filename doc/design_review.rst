Design review
=============

The plan was reviewed before design work by reviewers who had no part in it. Each finding
below has a failing case, a severity, the fix that went into the specification, and the test
or run that covers it. Bench runs are named by their plusargs (``test=workload`` and so on).
``model/schedule.py`` is the memory-port schedule check and ``model/convergence.py`` the loop
study of the reference model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The update needs a read of the bank in use and a write of the idle bank for every bin,
       256 accesses, while the single-port weight memory has a 128-cycle gap per block.
     - serious
     - Positions 4j and 4j+1 are updated in the gap of block n+5 as their increments arrive.
       The increments of positions 4j+2 and 4j+3 wait in the overlap buffer's scratch and are
       applied in the gap of block n+6. The plan split by even and odd positions, but the last
       even increment arrives one cycle before its write slot.
     - ``model/schedule.py``; ``test=workload``
   * - O2
     - The gradient constraint needs a reorder from bit-reversed time samples to natural order,
       and the plan listed no store.
     - serious
     - Words 96 to 127 of the overlap buffer are a scratch of 64 values.
     - ``model/schedule.py``; ``test=workload``
   * - O3
     - Two windows per accumulator word force 16-bit sums that round weak bins to zero.
     - serious
     - One window at 32-bit I and Q. The constraint reads it between the last accumulate and
       the next window's first write, with the late products of the last block in the scratch
       (case 1 below).
     - ``model/schedule.py``; ``model/convergence.py``
   * - O4
     - The swap at about 1,950 missed F(n+7).
     - serious
     - The schedule swaps at cycle 1,676, onto F(n+6).
     - ``test=workload`` (every block compared with the model, which swaps on F(n+6));
       assertion in ``sa_update``
   * - O5
     - The text said three extra transform frames where it meant two.
     - minor
     - Corrected.
     - none needed
   * - E1
     - A delay request could be sent twice, and the step and the ramp landed on different
       frames.
     - serious
     - One request per subarray at a time, slopes ignored until a regular window after the
       step is read back, and the step announced 768 samples ahead so that the ramp swaps on
       the first frame wholly after it (case 2 below).
     - ``test=delay``; ``test=steps``
   * - E2
     - Removing a phase ramp wraps taps into the half that must stay zero.
     - serious
     - The ramp window feeds the ramp change through the gradient constraint, which trims the
       wrapped taps. The initial weight is a single tap at tap 32. MU_SHIFT is taken at the
       start of each constraint and the ramp with the window.
     - ``model/convergence.py`` (tap check); ``test=delay``; ``test=steps``; ``test=config``
   * - E3
     - The first frame after reset reads an old half that was never written.
     - serious
     - The old half of the first frame after reset or re-framing is zero, and the frame is
       not used for adaptation.
     - ``test=workload``; ``test=resets``; ``test=lock``
   * - E4
     - No loss rule at either end of the stream.
     - serious
     - Loss of lock with re-framing on a common beat number, status and counters. The beam
       never waits, and a late block is cut with a terminating beat.
     - ``test=lock``; ``test=overflow``; ``test=backpressure``
   * - E5
     - Events crossing between the clocks without the control clock's phase are missed or act
       twice.
     - serious
     - Synchronous clocks timed by STA, configuration registered on ``core_clk`` in the top,
       sticky core events and edge-detected commands.
     - ``test=config``; ``test=ctl_reset``; ``test=resets``
   * - E6
     - Weights loaded at reset release can use only the default gain.
     - minor
     - Weights are loaded by a command, and adaptation is off after reset.
     - ``test=workload`` (load before traffic)
   * - E7
     - The phase-slope sum cannot be formed from the bit-reversed stream.
     - minor
     - The new bank is read back in natural order in the gap of block n+8.
     - ``test=delay``
   * - B1
     - The loop had no block of margin.
     - serious
     - As O1 to O4. The swap lands one frame ahead of the limit.
     - ``test=workload``; ``model/schedule.py``
   * - B2
     - The east macro column did not fit a partition at 56%.
     - serious
     - The accumulators sit at the north end of the west column, and the outline is set from
       that column and 56%.
     - floorplan check in CI
   * - B3
     - Frame count in the text, as O5.
     - minor
     - Corrected.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The accumulator's only read port serves both the last block's accumulate reads and the
       constraint's reads, and with 140-cycle transforms the error cannot arrive early enough
       to keep them apart.
     - serious
     - The transform latency is 138 cycles and every pipeline stage is counted. The products
       of positions 112 to 127 of the last block go to the scratch and are added at the
       constraint's input. The accumulate reads end at 893 and the constraint's reads start
       at 895.
     - ``model/schedule.py``; ``test=workload``
   * - 2
     - With the step marked on its first sample, the ramp must be in the gradient before the
       mark has arrived, and marks in three of four blocks have no swap on the required frame.
     - serious
     - The front end marks the sample 768 samples before the step. The partition moves its
       window phase so that a ramp window swaps on the first frame wholly after the step.
     - ``test=delay``; ``test=steps``
   * - 3
     - Re-framing on the next common beat can leave the subarrays a few samples apart for
       good when one source pauses.
     - serious
     - Each partition counts accepted beats through loss of lock, and the top names one beat
       number, a multiple of 64 at least 64 beats ahead of the furthest partition, at which all
       four start.
     - ``test=lock`` (a loss on each subarray, by a pause and by stalls that catch up);
       ``test=overflow``
   * - 4
     - A step that lands while adaptation is off is never applied to the weights.
     - serious
     - A ramp window runs whether adaptation is on or off, and a control reset does not
       cancel a pending step.
     - ``test=frozen`` (a step with adaptation off, and one with a control reset between the
       request and the mark, each checked on every beam beat)
   * - 5
     - AXI4-Lite accepts a command during a core reset and the command is lost.
     - serious
     - AXI4-Lite stalls while the core is in reset, and commands are edge-detected in the
       core domain.
     - ``test=core_reset``
   * - 6
     - Dropping a beam block from its first unsent beat changes a beat that is on the port.
     - serious
     - The beat on the port stays until accepted, and the cut block ends with a terminating
       beat, I and Q at -32768 with ``tlast``.
     - ``test=backpressure``

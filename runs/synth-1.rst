Synthesis 1: the new multiplexer at 64 and 32 lanes
===================================================

The RTL of commit e6e4e5d (the redesigned UCI multiplexer, pieces of coded
UCI fetched by offset, HARQ-ACK reserved REs, synthesis without FSM recoding
or implicit memories) was synthesized with the flow twice, at ``LANES`` = 64
and, in a scratch copy with only ``LANES`` changed, at 32::

   make synth BUILD=... NUM_CORES=4
   make unit-table BUILD=...

Both took about 20 minutes. The bench ran at both widths on the same RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 lanes
     - 32 lanes
   * - Cells, whole design
     - 271,684
     - 220,704
   * - Cells without buffers and ties
     - 244,263
     - 198,611
   * - Flops
     - 25,549
     - 23,369
   * - One UCI multiplexer (engine 0)
     - 81,831
     - 58,811
   * - One engine core without multiplexer (engine 0)
     - 43,836
     - 41,698
   * - Segmenter, scheduler, registers, UCI port
     - 9,512, 7,371, 2,641, 523
     - the same
   * - Bench runs passing
     - 11 of 11
     - 9 of 11
   * - Engine words per cycle, throughput per lane
     - 1.000, 1.000
     - 0.501, and 0.50 as the bench reads it, because it reports 64 lanes

Where the cells are
-------------------

The multiplexer now follows ``LANES`` (81,831 to 58,811 cells), but it is
still four times its planned 20,000 at 64 lanes. Its largest parts at 64
lanes are the multiplexer's own logic (15,899 cells, 3,061 flops), the UCI
fetch (13,872 cells, 1,681 flops, the same at both widths), six deposit
networks of 2,902 cells, four pattern generators of 3,826 cells, the pass
planner (9,386 cells) and the UL-SCH gather (4,794 cells). In the engine
core, bit selection has 16,460 cells and 2,439 flops and the bank reader
11,440 cells. The segmenter is 9,512 cells against its planned 5,000. The
full per-unit table is written by ``make unit-table``.

No width in the accepted range comes near the planned 50,000. The rule of
the specification picks the width whose count is nearest, which is 32
lanes. At 32 lanes two bench runs fail, so ``LANES`` stays at 64 for
now:

- ``direct``: a displaced context resumes 623 cycles after the context
  before it ends, against the specification's bound of 512 cycles
  (section Preemption), which was set at 64 lanes and does not yet scale
  with ``LANES``.
- ``uci``: none of the eight grants aimed at a context's last word arrives
  in the cycle that takes it, and job 22 sends 49 words in 97 cycles
  against a check of one word a cycle. The aiming and the rate check assume
  one word a cycle.

The bench infers the width from the modulator ports, as 64 when any engine
sends two words in consecutive cycles. At 32 lanes it printed
``FIGURE lanes 64`` in the workload run, so sign-off's throughput per lane
would read 0.50 although the rate of 0.501 words a cycle is the full rate of
32 lanes. Words made of UCI alone or of zeros can leave back to back at 32
lanes, which is the likely cause; it was not traced. These are faults of the
bench at 32 lanes, to be fixed before ``LANES`` changes.

What was not run: placement of the 32-lane netlist, and the flow's
synthesis of any reduction of the multiplexer, the engine core or the
segmenter, none of which has been made.

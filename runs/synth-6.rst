Synthesis 6: register-level reductions, measured and not applied
================================================================

The design misses the size check by 10,110 cells (160,110 without buffers
and ties against 150,000, runs route-8 and route-9). This attempt looked for
cells that serve no function at the register level, without changing the
microarchitecture: registers that are reset but always written before they
are read, registers that copy or can be derived from others, and fields
stored wider than their range. Three groups of units were changed, each in a
scratch clone of commit 3339279, and each was measured with the flow's own
synthesis at ``LANES`` = 32::

   make synth unit-table NUM_CORES=2

The baseline of that command reproduced route-8's table exactly (160,134
cells without buffers, which the size check counts as 160,110 after ties).

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Units changed
     - Whole design after
     - Saved
     - Changes
   * - Engine core (own logic, bit selection, fetch)
     - 158,580
     - 1,554
     - filler bounds, resume bounds, request size and two more registers
       become wires or reads of registers that hold the same value
       (145 flops per engine); fetch data registers lose their reset; UL-SCH
       positions held in 21 bits instead of 24
   * - Scheduler, segmenter, register file
     - 158,254
     - 1,880, of which 343 in the changed units
     - reserved grant bits stored as 0, two status outputs read from
       registers that already hold them, two request fields and two shift
       selects derived from the segmenter's position (79 flops)
   * - UCI multiplexer (planner, fetch, scrambler)
     - 160,072
     - 62
     - resets removed from 14 planner registers and the scrambler state, the
       divider's quotient shifted into existing registers (24 flops)

Each changed RTL passed every bench run at 32 and 64 lanes. The units were
compared with their copies at commit 3339279 with Yosys (``equiv_simple``
and ``equiv_induct``); the points left unproven are the registers that lost
their reset or became wires, and what they feed, which differ only before
their first load.

The changes were not applied, for three reasons:

- Together they would save about 2,000 cells (1.3%), a fifth of the miss.
  The combined patch was not synthesized.
- Synthesis varies by up to about 130 cells per unit between two units that
  get the same RTL, so most single changes measure within that noise.
  Removing a synchronous reset saved almost nothing, because the library's
  AO and OA cells absorb the reset into the enable select.
- The 21-bit UL-SCH positions change the behaviour for a descriptor whose E
  values add up to 2^21 or more, which no reject rule catches, and no
  timing run was made on any of the netlists.

The measurement locates the size in structures rather than in spare
registers. In the multiplexer's UCI fetch, the 768 entry flops need about
1,500 cells of write-enable logic and its three window shifters about
3,000. The six deposit networks are about 1,000 cells each, and the roughly
900 front and back pipeline flops of the multiplexer are needed as the
pipeline stands. The scheduler's waiting table is about 2,500 cells, mostly
enable multiplexers, which a clock gate per entry would remove at the cost
of a change to the clock tree and scan. Closing the miss therefore needs a
different fetch buffer (for example a small SRAM in place of the entry
flops) or a multiplexer pipeline that carries less per stage. That is the
microarchitecture work that runs synth-1 to synth-3 did for the first
reductions.

Route 10: the segmenter fix through the flow
============================================

Route-9's gate-level simulation found ``tb_req_valid`` high in the first
cycle of a core reset, and commit cfe69e6 gated it with the unit's reset.
This run took that RTL from synthesis through sign-off with the flow of
route-9 unchanged::

   cd /var/cache/ulbp-work/rel5/ulbp                  # clone of commit cfe69e6
   make views NUM_CORES=12
   git merge --ff-only origin/main                    # to commit 5bd384e, documents only
   make -k -j4 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

Flow
----

Synthesis gave 159,506 cells without buffers. The netlist needs 673 rows,
and the floorplan kept the frozen 674. Global routing ended without
overflow, and detailed routing left 32 violations, which the ECO's routing
cleared. The flow's extraction read setup -150.9 ps at SS before the ECO
and -15.2 ps after it. The swap stage moved 3 cells to SLVT, which gave
+13.7 ps at SS with hold +5.6 ps at FF.

Clock report on the final parasitics::

   Clock                   Flops    Max ps    Min ps   Mean ps   Skew ps
   core_clk                17547     326.8     273.8     304.6      53.0   (SS)
   reg_clk                   354     296.4     285.7     291.6      10.7   (SS)
   core_clk                17547     231.7     186.6     210.8      45.1   (FF)
   Hold buffers 3360, 244.94 um2 of 21961.72 um2 cell area (1.12%)
   SLVT cells 33543 of 174237 (19.25%)

Sign-off
--------

``signoff run --record`` took 89 minutes at 12 jobs, wrote
``runs/signoff.csv`` and ended::

   SIGNOFF OPEN ulbp (not signed off): 27 passed; open: size;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

- gatesim: every bench run passes on both netlists from the three random
  starts and from all ones (24 of 24 items).
- slack: setup +14.1 ps at SS (``mod0_ready`` to engine 0's
  ``locate_start_previous[5]``), hold +5.6 ps at FF (a scan shift path into
  engine 0's fetch), both modes.
- clocks: clock pin slew 59.1 ps at TT at the divider's
  ``hold_count[0]``, 0 of 17,901 pins over 60 ps. Port registers at most
  30.8 ps from the mean at SS against 62.5 ps.
- electrical: worst signal slew 305.1 ps at SS against 320 ps.
- routing: 0 violations, opens and shorts. LVS, DRC and IR drop (1.22%)
  pass.
- rtl: 17,918 of 18,074 next states proved, the other 156 (the
  multiplexer's ``stage3_boundary`` and what it feeds) pass 64 random runs
  of 20,000 cycles. equiv proves every register.
- coverage: 98.90% of lines and 97.06% of branches.
- mutants: 29 of 30 and 18 of 20 in control. Survivor 2 (the UCI pass) and
  survivor 107 (engine 1's ``locate_start_last``, the mutation that was
  numbered 106 in earlier draws) are the two that ``make proofs`` proves
  equivalent. Survivor 101 is new: ``tb_req_valid`` without its reset
  gate. No bench run held a request into a core reset. Commit 4153336 adds
  that reset to ``core_reset``, and the mutant fails it (see the
  verification document, section Survivor of the segmenter fix).
- size: 159,484 cells without buffers and ties against 150,000, open under
  its pending row.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Route-9
     - Route-10
   * - Gate-level simulation
     - final netlist fails from seed 3
     - passes
   * - Sign-off setup, SS
     - +15.8 ps
     - +14.1 ps
   * - Sign-off hold, FF
     - +2.6 ps
     - +5.6 ps
   * - Clock pin slew, TT
     - 55.9 ps
     - 59.1 ps
   * - Skew, SS
     - 50.8 ps
     - 53.0 ps
   * - Latest clock arrival, SS
     - 329.6 ps
     - 326.8 ps
   * - Size, cells without buffers and ties
     - 160,110
     - 159,484

What was not run
----------------

- No release run: size is open, and a release run allows nothing open.
- The bench of commit 4153336 has not run under sign-off. The clock pin
  slew of 59.1 ps leaves 0.9 ps to the limit.

Synth 5: no state register recoded
==================================

Sign-off's rtl check of :doc:`route-6` paired all but 38 RTL and 26 netlist
registers (route-4: 1,687 and 1,667), since synthesis names the flops of
unpacked arrays by element since :doc:`synth-4`. The registers left were the
UCI planners' ``u_plan.step``: the RTL's 5-bit state register stood in the
netlist as 18 one-hot flops, recoded by Yosys's FSM pass, and the registers
that read it then differed too (1,950 of 18,066 next states).

The flow's ``SYNTH_ARGS`` reach only the second of its two ``synth`` calls
when ``SYNTH_HIERARCHICAL`` is set; the first, which runs the FSM passes,
takes no arguments, and ``-nofsm`` there gave the same netlist byte for
byte. The synthesis hook (``flow/canonicalize.tcl``) now sets
``fsm_encoding`` to ``none`` on every wire after naming the array elements,
which the FSM passes respect.

::

   make synth BUILD=/var/cache/ulbp-work/s5 NUM_CORES=2
   make check-names BUILD=/var/cache/ulbp-work/s5

Result: ``u_plan.step[0]`` to ``step[4]`` in both engines, as in the RTL.
The synthesis report reads 176,940 cells (synth-4: 175,663) and 17,901
flops (17,927): the two one-hot registers gave 26 flops more and less
logic than the encoded ones. ``make check-names`` passed (2,584 flops named
by element, 184 of 184 element drivers on their own element's wire, 42
arrays). The netlist has not been placed or signed off; the size check's
figure will rise by about the same 1,300 cells from route-6's 158,020.

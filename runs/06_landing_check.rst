Landing check on a clean checkout
=================================

``.ci/run`` ran on a fresh clone with an empty build folder: the model's self-checks, the bench and its mutants beside the flow, the flow through detailed routing, ECO and fill at 8 threads, the route figures against ``signoff/pending``, equivalence of the routed netlist with the RTL, the early sign-off run on the placed DEF and the floorplan check.

Final report of that flow:

.. code-block:: text

   final: 0 violations on signal and clock wires, 1245 between supply wires and macros alone
   final: clk_fast   1037 registers, insertion  348.3 to  359.1 ps, mean  355.2 (target 380), spread  10.8 ps
   final: clk_half   4899 registers, insertion  436.2 to  449.6 ps, mean  442.0 (target 450), spread  13.4 ps, 24 macros  435.1 to  452.7 ps
   final: clk_qtr    5912 registers, insertion  470.9 to  489.2 ps, mean  477.3 (target 450), spread  18.4 ps, 2 macros  477.7 to  489.8 ps
   final: clk_fast  SS WNS      5.2 ps  TNS        0.0 ps  failing     0   FF hold WNS      9.8 ps
   final: FF hold WNS 8.3 ps, SS hold WNS 28.2 ps
   final shift: FF hold WNS 0.7 ps, SS hold WNS 20.8 ps

The early run passed lock, placement (taps), constrained, sdc and exceptions in both modes, and the routed netlist was proved equivalent to the RTL with scan_en held at 0 and scan_out taken off both sides. These figures differ by a few picoseconds from run 03, whose layout came from an earlier state of the flow settings.

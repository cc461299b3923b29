Trial synthesis for PATTERNS
============================

The partition was synthesized with the project's own synthesis script
(flow/pattern_finder/synth.tcl, ss 1.60 V 100 C Liberty, ``abc -D 12475``) at
several values of ``PATTERNS``, changing only the parameter. The count is the
``stat`` total of mapped cells, ties and buffers included, before scan and
placement.

.. list-table::
   :header-rows: 1

   * - PATTERNS
     - cells
     - area (um2)
   * - 3
     - 10,619
     - 99,679
   * - 5
     - 14,140
     - 126,550
   * - 7
     - 16,235
     - 146,434
   * - 8
     - 17,374
     - 155,027
   * - 9
     - 19,642
     - 170,748

Each pattern adds about 1,100 to 1,300 cells, mostly layer counts and the
best-pattern choice over 40 keys.

We set ``PATTERNS`` to 7. Eight would come nearer to the 17,000 cells of the
estimate (17,374 against 16,235), but patterns above 0 come in pairs of
opposite bend, and an eighth pattern would be the steepest bend of one sign
without its mirror. Muons bending the other way at that angle would then only
be found by weaker patterns, which biases the trigger by charge. Seven is the
nearest count that keeps the patterns symmetric, 4.5% under the estimate.

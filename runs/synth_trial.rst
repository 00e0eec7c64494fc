.. =============================================================================
.. synth_trial.rst : lane count trial at the first full synthesis
.. =============================================================================

==========================================
Lane count trial at the first synthesis
==========================================

1. Purpose
==========

The number of RS lanes is chosen at the first synthesis of the full design.
Only two and three lanes meet the correction limit of 2,000 cycles, because
one lane needs more than 3,000 cycles for a 24-codeword superframe. Of these,
the count nearest the planned 31,000 cells is taken.

2. Run
======

Both counts come from the same RTL (all units present, before any timing fix)
with the lane parameter overridden on the synthesis command only. Synthesis
read the slow Liberty of the cells and of the bank, the technology and cell
LEFs and the functional constraints, kept every register and instantiated
clock gate, and ran on six threads. ::

    make synth-trial      # builds build/synth/lanes2 and build/synth/lanes3

The counts below are from the project's own count of each netlist.

.. code-block:: text

    netlist build/synth/lanes2/sfdec.v LANES=2
    kind                             cells      area um2
    logic                            34698        331587
    registers                         5768        282602
    clock gates                         16           494
    buffers                           2576         23638
    ties                                 2            15
    macros                               8        637759
    standard cells                   43060        638335
    without buffers and ties         40482        614682

    netlist build/synth/lanes3/sfdec.v LANES=3
    standard cells                   59178        861708
    without buffers and ties         55725        829502

3. Result
=========

The counts of the two candidates are compared with the planned size in the
table below.

========  ===============  =====================  ==============  ==========
LANES     standard cells   without buffers, ties  cell area um2   vs. 31,000
========  ===============  =====================  ==============  ==========
2         43,060           40,482                 638,335         +39 %
3         59,178           55,725                 861,708         +91 %
========  ===============  =====================  ==============  ==========

One lane synthesizes to about 16,100 cells (15,200 without buffers and ties),
against 10,500 in the plan. Two lanes come nearest 31,000 cells, so
``LANES = 2`` stays, as the default of the top level already has it. The
synthesis estimate of the layout met the 8.70 ns clock with 0.06 ns to spare
for two lanes and 0.03 ns for three.

4. Consequences and open points
===============================

At the first synthesis the chosen design was 39 % above the planned size,
which counts as far from 31,000 cells, so the planned size must be corrected.
At 53 % utilization the outline grew from the planned 1,881 by 1,344 um to
1,989.6 by 1,421.3 um (2.83 mm2), with scan flops counted at the size of their
scan twins. The limits file allows up to 62,000 cells, so the
count stays within it.

The trial ran on the RTL as it stood when all units had first landed. Some
minutes later the unit owners had shrunk the design, and the same trial gave
the counts below.

========  ===============  =====================  ==============  ==========
LANES     standard cells   without buffers, ties  cell area um2   vs. 31,000
========  ===============  =====================  ==============  ==========
2         36,885           34,489                 571,345         +19 %
3         49,825           46,525                 760,932         +61 %
========  ===============  =====================  ==============  ==========

The choice of two lanes stands, and one lane now takes about 12,900 cells.
The planned size should follow the count at RTL freeze. The throughput limit
itself was not measured here, as it rests on the testbench's correction cycle
figure.

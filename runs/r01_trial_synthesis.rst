r01: trial synthesis
====================

The first synthesis of the full RTL at 8.333 ns, with the slow-corner library and wires estimated
from the technology LEF, decided ``LANES`` and the planned size.

=============================== ==============
Figure                          Value
=============================== ==============
cells                           18,803
flip-flops                      3,278
clock gates                     16
buffers                         1,033
standard-cell area              0.305 mm2
macro area                      1.201 mm2
=============================== ==============

With ``LANES`` at 20, the largest accepted value, the block comes out at about 19,000 cells
against the specification's estimate of about 30,000. The estimate was the specification's, so we
keep 20 lanes, neither pad nor cut the function, and take the synthesized count as the planned
size. The locked limit of 60,000 cells is listed in ``signoff/pending``, since it is twice the
specification's figure.

At a trial period of 5.5 ns every logic path but the SRAM read met, the longest being the dump
lane's 32-bit sum and its 24-bit peak loop at about 5.1 ns. No RTL change for timing was needed at
this point.

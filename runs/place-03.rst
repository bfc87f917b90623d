===============================
P3 and P4: port buffers
===============================

1. Run
======

P3 placed the cell-bus port buffers inside the two bus columns and kept
them fixed through repair. P4 left them free for the repair step.

2. Result and diagnosis
=======================

P3 met setup with +81.1 ps, but the fixed buffers could not be resized, and
grant_data outputs missed their transition limit by up to 102 ps. With the
buffers free in P4, every port met its limit and setup stayed met at
+61.7 ps. Hold before repair was -9.3 ps, at the SRAM input pins only.

3. Decision
===========

Port buffers are placed by the flow and then left to the repair step.

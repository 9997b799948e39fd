.. ----------------------------------------------------------------------------
.. synth-4.rst : fan-out trees left to placement, without effect
.. ----------------------------------------------------------------------------

==============================================
synth-4: fan-out trees left to placement
==============================================

1 Cause
=======

The netlist of run synth-3 holds 5,891 buffers of fan-out trees besides the
buffers of its tie cells, and 5,538 buffers of both kinds are still in the
floorplan (0.044 mm2, 0.64% of the core). Every output of these buffers has
at most 8 loads, which is the library's default fan-out limit, and no
constraint sets a limit of its own. Placement removes every synthesized
buffer and builds its own trees by place (8,952 of them in the placement of
run synth-2), so these trees count in the starting utilization and nowhere
else.

2 Attempt
=========

Synthesis was given a fan-out limit of 1,000 on the design, on top of run
synth-3, so that it would build no trees and leave the fan-out to the
repair at placement.

3 Result
========

The netlist came out the same as that of run synth-3, byte for byte (124,095
instances), so the library's default limit still holds in synthesis beside a
looser one on the design. The run was not placed, and the change was not
kept. Leaving the trees to placement would need a library view for
synthesis without the default limit, which the project does not keep. The
gain would be at most the 0.64% above, and only at the floorplan.

=============
Euphonia-IOCU
=============

Euphonia-IOCU is the directory-filtered I/O coherency port of the PCIe host
bridge in an eight-core SoC, in ASAP7 at 1.0 GHz. The interface document
specifies what is seen at the ports and registers, and the design plan how the
block is built, with its floorplan and clocking. The protocol models document
describes the Murphi models of the snoop filter protocol, the constraints
document explains the SDC files of both levels, and the design review keeps
the findings against the plan and what covers them. The bus plan gives each
long bus its stations, layers, repeaters and flat slack.
The integration notes give what the chip needs to place, power, clock and
time the block, and what has been checked.

Pages:

- `Interface <interface.rst>`_
- `Design plan <plan.rst>`_
- `Protocol models <protocol_models.rst>`_
- `Constraints <constraints.rst>`_
- `Flat timing, clocks, power and IR sources <flat_timing.rst>`_
- `Bus plan <bus_plan.rst>`_
- `Integration notes <integration.rst>`_
- `Design review <design_review.rst>`_

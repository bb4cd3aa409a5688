=============
Euphonia-IOCU
=============

Euphonia-IOCU is the directory-filtered I/O coherency port of the PCIe host
bridge in an eight-core SoC, in ASAP7 at 1.0 GHz. Its documents are:

* Interface (``interface.rst``), what is seen at the ports and registers
* Design plan (``plan.rst``), the implementation, floorplan and clocking
* Design review (``design_review.rst``), the findings and what covers them

Lapwing documents
=================

The specification defines every result, and the interface document what is
seen at the ports and registers. The unit documents give the
microarchitecture that a verifier of each unit needs.

Design
------

- `Lapwing subsystem specification <specification.rst>`_
- `Lapwing interface <interface.rst>`_
- `Frame-slot handoff <frame_slots.rst>`_
- `Pin and bank plan <pins.rst>`_
- `Clock and reset plan <clocks.rst>`_
- `Floorplan <floorplan.rst>`_
- `Design review <design_review.rst>`_

Units
-----

- `Score pipeline <units/score.rst>`_
- `Tiled streaming top-k <units/topk.rst>`_
- `Descriptor sampler <units/desc.rst>`_
- `Descriptor store and similarity array <units/array.rst>`_
- `Frame scheduler <units/sched.rst>`_
- `Register block, result formatter and core top <units/results.rst>`_
- `Core boundaries and timing <units/coretiming.rst>`_
- `Capture front end and speed bridge <units/capture.rst>`_
- `SDRAM controller, arbiter, replay and patch engines <units/sdram.rst>`_
- `Host bridge and trace capture <units/host.rst>`_
- `Top level and slot table <units/integ.rst>`_

Verification
------------

- `Planted faults <faults.rst>`_
- `Release checks <release.rst>`_

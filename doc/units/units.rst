Unit pipelines
--------------

Each unit's pipeline is given cycle by cycle below, with its storage and the
rules that the testbench relies on.

.. include:: clocking.rst
.. include:: fe.rst
.. include:: binrot.rst
.. include:: corr.rst
.. include:: pdet.rst
.. include:: demod.rst
.. include:: vit.rst
.. include:: framer.rst
.. include:: nbtime.rst
.. include:: evx.rst
.. include:: te.rst
.. include:: apb.rst

voq_port sign-off, full run 5
=============================

The partition's layout of run r12 (`route_r12`_), unchanged since full run 4
(`voq_port_signoff_full_4`_), was judged again by a whole sign-off run in the
build folder of the top's run 6, so that the top's ``levels`` check could
read it::

  signoff run signoff/voq_port.toml -j 6 --record

It took 2,722 s and ended::

  SIGNOFF PASS voq_port: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` equal the committed ones,
so the record did not change: setup slack +11.7 ps and hold slack +8.0 ps
over every mode and corner, power 156.51 mW, 69,976 synthesized cells,
70,234 timed endpoints (7,868 under 15 exceptions). The drop is 0.659% on
VDD (4.61 mV at ``u_buf_mgr.g_bank[0].u_link.u_macro``) and 0.501% on VSS,
against 1.0%.

The top's ``levels`` check, run alone on r13 after it, passed (1 of 1 item,
88 s).

.. _route_r12: route_r12.rst
.. _voq_port_signoff_full_4: voq_port_signoff_full_4.rst

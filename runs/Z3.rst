============================================
Z3: electrical misses of the first clean run
============================================

Z3 is ``make signoff`` from a clean checkout of commit 080becf with an empty
``build/``. The flow, the project checks and the first 17 sign-off checks
passed, and ``electrical`` failed, so the run was stopped after 40 minutes
and the fix went into the next one. Its layout is that of N2.

Capacitance
===========

::

   FAIL  electrical   17 of 19 items passed, 644 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew15283/X 308.9 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst load_slew15283/X 308.9 fF (at most 300)

``load_slew15283`` is a ``sg13g2_buf_1`` that the design repair on the global
routes put in, and its net feeds ``hold20216``, a hold buffer that the hold
repair of the same stage placed near its loads, far from the driver. The
flow's own extraction reads the net under the limit, and sign-off reads it
at 1.12 times the extracted capacitance with the fill in place.

A 15% capacitance margin on the first design repair left the net as it was
(316.4 fF on the routed N2 layout without fill), because the hold buffer
comes later. A design repair with the margin after the last setup repair
buffered reset nets against crosstalk and left -0.543 ns of recovery slack
at the route gate, on a reset path from ``u_mbist.active_q`` through a chain
of repair buffers. The margin repair now runs between the hold repair and
the last setup repair.

Port buffers
============

With that order, sign-off's electrical check on the routed layout failed
again::

   FAIL  electrical   18 of 19 items passed, 321 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: aud_valid[4]

The setup repairs on the global routes remove buffers (17 and 23 in that
run), and one of them was the port buffer of ``aud_valid[4]``. Both setup
repairs of the stage now keep every buffer (``-skip_buffer_removal``), and
the electrical check passes on the routed layout::

   PASS  electrical   19 of 19 items passed, 261 s

==========================================  ==============  ==============
figure                                      Z3 (N2)         fixed (Z4)
==========================================  ==============  ==============
worst capacitance against its limit         308.9 / 300 fF  under every limit
ports without a buffer                      0               0
setup on the global routes                  +0.386 ns       +0.179 ns
setup, hold after extraction                +0.436, +0.064  +0.257, +0.049
==========================================  ==============  ==============

The fix costs 0.18 ns of routed setup, because the repairs no longer remove
the buffers that earlier stages strung on the long paths.

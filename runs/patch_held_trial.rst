patch_held_trial
================
The patch stage (``flow/patch.tcl``) in a new form, run by hand with
``PATCH_IN`` and ``PATCH_OUT`` set on a copy of the ECO database of run
``route_twelfth_pass`` (the database that sign-off judged there), with 7
router threads beside the ECO stage of run ``route_fourteenth_pass``. The
run asks whether the clock nets can be held fixed while the router connects
antenna diodes on the final routes: in run ``route_thirteenth_pass`` the
router, free to move them, left 18 clock nets open.

What the stage did
------------------
.. list-table::
   :header-rows: 1

   * - step
     - result
   * - antennas before
     - 166 nets; 179 gate pins get 239 diodes; 34 pin and layer pairs are
       left, 22 of them SRAM data and address inputs whose ratio is over
       what eight diodes allow (up to 13,760 against 7,851 at
       ``u_tag_w0.u_macro/din0[21]``)
   * - wires taken off
     - 134 nets, the diodes placed and legalized with every other cell
       locked
   * - clock nets held
     - 5,634 clock nets: each net's wire detached from it and kept in the
       database, its shapes written on the net as special wires, the net
       made special and its guides cleared (with the guides left, the router
       stopped at once with ``DRT-0218 Guide is not connected to design``
       on the held nets)
   * - router
     - 6,578 markers after the first iteration, then 4,208, 4,083, 817,
       408, 305, 236, 204, 192, 185, 178 and 178 after iteration 12; 47
       minutes
   * - markers left
     - 139 met1 spacing and 33 shorts (``patch13_drc.rpt`` in the build
       folder), each between a rerouted signal net and a held clock net,
       for instance ``u_core_check/u_bus.wdata[3]`` against
       ``clkbal_630_net`` at (737.08, 642.50) um
   * - end
     - the router crashed while writing its results back::

           Signal 11 received
            2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
            3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

Diagnosis
---------
The held wires are fixed shapes to the router, and it cannot move a clock
wire out of the way of a rerouted net's pin access, as it does when both
are its own: the 178 markers that it could not mend all lie against held
shapes. The crash is in the write-back of access points for pins on the
special nets. The sign-off command's own help names the same limit for
held nets made special in a session read from the database, and a session
read from a DEF as the working path; that has not been tried here, and the
markers against the held wires would remain in it.

The same holding was tried once more by hand on the ECO database of run
``route_fourteenth_pass``, to mend its 15 router markers (13 met1 shorts,
2 spacing) by routing again only the 9 signal nets that they name, with
the router's pin access taken from the database (``-no_pin_access``).
The router reported 3,710 markers after its first iteration, 3,524 and
3,555 after the next two, and was stopped: with the clock wires held, it
finds thousands of markers against them that it cannot mend, whatever
few nets it is asked to route.

Result
------
No routed database came out of the run, so it has no layout picture, and
the stage stays outside the chain. The held-net form is the one committed
in ``flow/patch.tcl``; the form of run ``route_thirteenth_pass`` is at
commit 7007d1c.

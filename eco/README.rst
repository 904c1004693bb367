ECOs
====

Each release after 1.0 is a change of the release before it, kept in a folder of its own here. Releases 1.1 and 1.2 are ECOs on the routed database of the release before; release 1.3 is laid out anew from synthesis, with the base design's stages. The base design in ``rtl/``, ``constraints/`` and ``flow/`` stays release 1.0, so that make rebuilds that database from the checkout.

============== ======== ================================================== ================================
Folder         Release  Change                                             Configuration
============== ======== ================================================== ================================
``min_conf``   1.1      ``MIN_CONF`` in ``CONF[15:12]``, a functional ECO  ``signoff/dpd_min_conf.toml``
``revision``   1.2      ``REVISION`` at ring address 0x07, a metal-only    ``signoff/dpd_revision.toml``
                        ECO
``frame_ends`` 1.3      three mends of frame ends and aborted frames and   ``signoff/dpd_frame_ends.toml``
                        ``REVISION`` 0x13, laid out anew
============== ======== ================================================== ================================

A folder holds:

=============== =====================================================================================
File            Content
=============== =====================================================================================
``eco.mk``      the release it starts from and at which stage, its patches, the released
                DEF hash, and the settings of this ECO alone
``rtl.patch``   the RTL change, for ``patch -p1`` on the sources of the release before
``tests.patch`` the change of the bench, cases, unit benches, miters and reference model
``design.json`` the design description of the release, pointing at the patched copy
``edit.tcl``    for a metal-only ECO, the spares it takes and the pins it rewires
=============== =====================================================================================

``make eco-source ECO=NAME`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/``, ``design.json`` and ``doc/interface.rst`` of the release before into ``build/dpd_NAME/src`` and applies the patches there, again only when the content of its inputs changes. A fault that the sign-off plants in ``rtl/`` reaches the copy the same way, since the configuration's ``[[fault]]`` entries run ``make eco-source`` as their build step. The top-level bench of the copy takes its case folder from the ``CASE_ROOT`` define, which ``design.json`` sets, because the sign-off runs every bench from the repository's root.

To change an ECO's RTL or tests, edit the copy, then write the patch again as the difference between the sources of the release before and the copy.

Metal-only ECOs
---------------

A metal-only ECO starts from the final database of the release before, fill included, and changes connections alone. Its ``edit.tcl`` is a list of two commands. ``use_spare NAME {PIN NET ...} {PIN NET}`` takes an unused spare, moves each named input from its cluster's tie net to a net of the layout and gives each named output a new net. ``rewire INSTANCE/PIN NET`` moves one input pin to another net.

``doc/plan.rst`` (Metal-only ECO) describes the stages that apply and prove the script, and the edit of release 1.2.

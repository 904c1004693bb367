ECOs
====

Each release after 1.0 is an ECO on the routed database of the release before it, kept in a folder of its own here. The base design in ``rtl/``, ``constraints/`` and ``flow/`` stays release 1.0, so that make rebuilds that database from the checkout.

============ ======== ================================================== ================================
Folder       Release  Change                                             Configuration
============ ======== ================================================== ================================
``min_conf`` 1.1      ``MIN_CONF`` in ``CONF[15:12]``, a functional ECO  ``signoff/dpd_min_conf.toml``
============ ======== ================================================== ================================

A folder holds:

=============== =====================================================================================
File            Content
=============== =====================================================================================
``eco.mk``      the release it starts from and at which stage, its patches, the released
                DEF hash, and the settings of this ECO alone
``rtl.patch``   the RTL change, for ``patch -p1`` on the sources of the release before
``tests.patch`` the change of the bench, cases, unit benches, miters and reference model
``design.json`` the design description of the release, pointing at the patched copy
=============== =====================================================================================

``make eco-source ECO=NAME`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``design.json`` of the release before into ``build/dpd_NAME/src`` and applies the patches there, again only when the content of its inputs changes. A fault that the sign-off plants in ``rtl/`` reaches the copy the same way, since the configuration's ``[[fault]]`` entries run ``make eco-source`` as their build step. The top-level bench of the copy takes its case folder from the ``CASE_ROOT`` define, which ``design.json`` sets, because the sign-off runs every bench from the repository's root.

To change an ECO's RTL or tests, edit the copy, then write the patch again as the difference between the sources of the release before and the copy.

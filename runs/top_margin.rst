Top setup margin against sign-off
=================================

On ``f90043c`` the flow's final report gave the top +13.7 ps of setup,
and sign-off +2.1 ps. The two do not read the same path. The flow's worst
is an engine output into the hub, while sign-off's worst is an ingress
port, ``s_axis_tdata[187]`` into ``u_distributor.in_data[187]``, which the
flow read at +18.3 ps. On that path, with the same constraints and
derates, the 16.2 ps difference is made up of:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Flow
     - Sign-off
     - Cost
   * - clock at the port's reference register (launch, late)
     - 659.4 ps
     - 683.4 ps
     - 24.0 ps
   * - clock at ``u_distributor.in_data[187]`` (capture, early)
     - 587.3 ps
     - 600.3 ps
     - -13.0 ps
   * - port to register (data, late)
     - 240.3 ps
     - 245.5 ps
     - 5.2 ps

So sign-off's parasitics give the core clock tree some 3% more delay than
the flow's extraction, and a port path, whose launch counts from a late
arrival of about 680 ps, pays for it more than a register path, where the
shared part of the tree cancels.

Runs
----

Each row is a top layout from the floorplan or the route stage, then
``signoff run signoff/dedup_top.toml --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Change
     - Flow setup, hold
     - Sign-off setup, hold
   * - ``f90043c``: 10 ps setup margin at global and detailed routes
     - +13.7, +10.0 ps
     - +2.1, +9.7 ps
   * - 30 ps at both
     - -13.9, +7.7 ps
     - not run
   * - 10 ps on global routes, 30 ps after detailed routing
     - +15.6, +9.9 ps
     - +5.8, +9.7 ps
   * - same, every end below the margin repaired (``a255acb``, ``7ccc405``)
     - +18.1, +9.9 ps
     - +6.4, +9.7 ps

With 30 ps on global routes, setup repair took out 1,879 buffers, and hold
repair then put 1,175 back, three of them on a hub path that ended 13.9 ps
short. That setting was dropped. The routed repair, which aims at 30 ps
and now goes past the worst end, gained 4.3 ps at sign-off, not the 16 ps
that the path gives away. The ingress ports keep about 240 ps between
port and register, of which five hold buffers take 130 ps, so their
window between hold at the fast corner and setup at the slow one is
narrow, and the margin does not reach them in full. Sign-off's setup is
thus still some 12 ps under the flow's, which a later ECO has to allow
for.

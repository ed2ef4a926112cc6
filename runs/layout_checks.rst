Checks of the layout stages
===========================

Two stages after placement stop the flow on a fault of their own, and each
was seen to fail once on a bad input.

=================================================== ============================================
bad input                                           result
=================================================== ============================================
slice outline with a 7.6 um band over the SRAMs     global route stops on overflow (GRT-0116),
                                                    runs 23 and 36
GDS merged from the RVT cells' layout alone         GDS stage stops: cells without layout,
                                                    ``AND2x2_ASAP7_75t_L`` first of them
=================================================== ============================================

The GDS stage first ended with 0 on that input, because KLayout's batch mode
passes over ``sys.exit`` with a message; the script now raises an error,
which ends it with 1. The same stage on the full list of cell layouts writes
the GDS, with the SRAMs as empty cells, since the kit has no layout of
``fakeram_256x64``.

# ===========================================================================
# cells.mk  Cell lists passed on make's command line
# ===========================================================================
# The platform assigns DONT_USE_CELLS with '=', so only the command line
# can extend it. DFFHQx4 has no scan twin, and synthesis leaves SLVT to
# timing repair.
ASAP7_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ASAP7_DONT_USE_SYNTH = $(ASAP7_DONT_USE) *_ASAP7_75t_SL

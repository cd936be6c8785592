# Cells kept from synthesis and from the flow's repairs, given on make's command line

# The platform bars every *xp* cell, which keeps the HB delay cells from hold repair, so its list is spelled out here
# without them. Synthesis still bars the HB cells, since ABC would take them for buffers. DFFHQx4 and DFFLQx4 have no
# scan twin. The platform's config overwrites this list unless it is given on make's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
  SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE) HB*_ASAP7*

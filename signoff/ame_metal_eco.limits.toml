kind = "block"
kit = "asap7"

# A metal-only change of a released layout (either grade). Its configuration
# names the released layout as [frozen] start and includes this file beside
# the grade's limits. Every cell stays the same cell in the same place, filler
# and spares included; the pins and the outline stay; and every mask from V4
# up is unchanged, so that the change costs the masks M1 to M4 and their vias.
# Nothing is excepted.
[frozen]
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = []

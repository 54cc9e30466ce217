# M8 and M9 resistance for the final report's drop analysis

# The platform gives M8 and M9 no resistance, and the report's IR analysis
# stops on the straps there (PSM-0021). Values are those of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

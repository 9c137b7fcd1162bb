# The top with its own load alone, for the drop check under the bands' load
# (scripts/ir_spread.py). Each band draws 1 nW, the least power that the drop
# check takes for a macro.
include = "signoff/scrx_top.toml"

[power]
macro_mw.scrx_band = 1.0e-6

# SRAM HOLD MARGIN
# The SRAM views are typical-only, so the layout keeps 12 ps of hold slack at
# every macro input, a tenth of the views' 120 ps hold time, on top of the
# constraints' 8 ps. A pin's uncertainty replaces its clock's, hence 20 ps.
# Sign-off reads the constraints without this file.
set_clock_uncertainty -hold 20 [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram_*"] -filter "name == clk"]

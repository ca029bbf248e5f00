# Layout settings of the 1.3 GHz speed grade of the four-engine derivative, read after the block's and the
# derivative's. The design, its top and its outline are the derivative's; only the constraints and the build differ.

set build build/csi_engine_x4_1300
set sdc_func x4_1300/constraints/func.sdc
set sdc_shift x4_1300/constraints/shift.sdc

# Power grid. M5 straps are doubled over these spans of x and M6 straps over these spans of y, in um, to carry the
# north SRAMs' current at 1.3 GHz.
set dense_m5_spans {{72.0 100.0} {160.0 192.0}}
set dense_m6_spans {{158.0 201.0}}

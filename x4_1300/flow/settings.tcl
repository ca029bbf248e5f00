# Layout settings of the 1.3 GHz speed grade of the four-engine derivative, read after the block's and the
# derivative's. The design, its top and its outline are the derivative's; only the constraints and the build differ.

set build build/csi_engine_x4_1300
set sdc_func x4_1300/constraints/func.sdc
set sdc_shift x4_1300/constraints/shift.sdc

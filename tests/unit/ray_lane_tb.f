rtl/ray_coefficients.sv
rtl/ray_lane.sv
tests/unit/ray_lane_tb.sv

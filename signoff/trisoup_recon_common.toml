# trisoup_recon sign-off settings of both speed grades

# Macros: kit views, own behavioural models
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["sim/macros/fakeregfile_32x46.sv"]

# Port budgets that the specification's limits leave open
# The ready of the record port leaves with the same budget as the record's
# input, and the point port's ready arrives with the same budget as its
# output, because each neighbour times its handshake like its data.
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.280]

# Scan pins in functional mode reach only scan multiplexers and tied outputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# Every pin in shift, at 100 MHz from the tester.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "main reset pin, asynchronous to every clock, taken into clk by u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "control reset pin, asynchronous to every clock, taken into the APB domain by u_apb_reset_sync"

# Settings handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.send_request*"]
reason = "settings send request, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.send_acknowledge*"]
reason = "settings send acknowledge, a level held until the request is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.reload_request*"]
reason = "reload request after rst_n, a level held until the settings are taken"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.settings_hold*"]
reason = "loaded as the send request rises and stable while it is high; the clk side loads its copy only after the synchronized request"

# Status handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.status_request*"]
reason = "status request, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.status_acknowledge*"]
reason = "status acknowledge, a level held until the request is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_hold*"]
reason = "loaded as the status acknowledge rises and stable while it is high; the APB side captures it only after the synchronized acknowledge"

# Chip bumps on a 28.8 um lattice, each a 14.4 um pad on three M9 straps of its rail
[power]
# Feed points of the chip bumps, written by flow/bump_sources.py
sources.VDD = [["M9", 9.08, 12.80], ["M9", 9.08, 16.00], ["M9", 9.08, 19.20], ["M9", 9.08, 22.40], ["M9", 9.08, 25.60], ["M9", 15.48, 12.80], ["M9", 15.48, 16.00], ["M9", 15.48, 19.20], ["M9", 15.48, 22.40], ["M9", 15.48, 25.60], ["M9", 60.28, 12.80], ["M9", 60.28, 16.00], ["M9", 60.28, 19.20], ["M9", 60.28, 22.40], ["M9", 60.28, 25.60], ["M9", 66.68, 12.80], ["M9", 66.68, 16.00], ["M9", 66.68, 19.20], ["M9", 66.68, 22.40], ["M9", 66.68, 25.60], ["M9", 73.08, 12.80], ["M9", 73.08, 16.00], ["M9", 73.08, 19.20], ["M9", 73.08, 22.40], ["M9", 73.08, 25.60], ["M9", 117.88, 12.80], ["M9", 117.88, 16.00], ["M9", 117.88, 19.20], ["M9", 117.88, 22.40], ["M9", 117.88, 25.60], ["M9", 124.28, 12.80], ["M9", 124.28, 16.00], ["M9", 124.28, 19.20], ["M9", 124.28, 22.40], ["M9", 124.28, 25.60], ["M9", 130.68, 12.80], ["M9", 130.68, 16.00], ["M9", 130.68, 19.20], ["M9", 130.68, 22.40], ["M9", 130.68, 25.60], ["M9", 175.48, 12.80], ["M9", 175.48, 16.00], ["M9", 175.48, 19.20], ["M9", 175.48, 22.40], ["M9", 175.48, 25.60], ["M9", 181.88, 12.80], ["M9", 181.88, 16.00], ["M9", 181.88, 19.20], ["M9", 181.88, 22.40], ["M9", 181.88, 25.60], ["M9", 188.28, 12.80], ["M9", 188.28, 16.00], ["M9", 188.28, 19.20], ["M9", 188.28, 22.40], ["M9", 188.28, 25.60], ["M9", 233.08, 12.80], ["M9", 233.08, 16.00], ["M9", 233.08, 19.20], ["M9", 233.08, 22.40], ["M9", 233.08, 25.60], ["M9", 239.48, 12.80], ["M9", 239.48, 16.00], ["M9", 239.48, 19.20], ["M9", 239.48, 22.40], ["M9", 239.48, 25.60], ["M9", 245.88, 12.80], ["M9", 245.88, 16.00], ["M9", 245.88, 19.20], ["M9", 245.88, 22.40], ["M9", 245.88, 25.60], ["M9", 290.68, 12.80], ["M9", 290.68, 16.00], ["M9", 290.68, 19.20], ["M9", 290.68, 22.40], ["M9", 290.68, 25.60], ["M9", 297.08, 12.80], ["M9", 297.08, 16.00], ["M9", 297.08, 19.20], ["M9", 297.08, 22.40], ["M9", 297.08, 25.60], ["M9", 303.48, 12.80], ["M9", 303.48, 16.00], ["M9", 303.48, 19.20], ["M9", 303.48, 22.40], ["M9", 303.48, 25.60], ["M9", 34.68, 41.60], ["M9", 34.68, 44.80], ["M9", 34.68, 48.00], ["M9", 34.68, 51.20], ["M9", 34.68, 54.40], ["M9", 41.08, 41.60], ["M9", 41.08, 44.80], ["M9", 41.08, 48.00], ["M9", 41.08, 51.20], ["M9", 41.08, 54.40], ["M9", 47.48, 41.60], ["M9", 47.48, 44.80], ["M9", 47.48, 48.00], ["M9", 47.48, 51.20], ["M9", 47.48, 54.40], ["M9", 92.28, 41.60], ["M9", 92.28, 44.80], ["M9", 92.28, 48.00], ["M9", 92.28, 51.20], ["M9", 92.28, 54.40], ["M9", 98.68, 41.60], ["M9", 98.68, 44.80], ["M9", 98.68, 48.00], ["M9", 98.68, 51.20], ["M9", 98.68, 54.40], ["M9", 105.08, 41.60], ["M9", 105.08, 44.80], ["M9", 105.08, 48.00], ["M9", 105.08, 51.20], ["M9", 105.08, 54.40], ["M9", 149.88, 41.60], ["M9", 149.88, 44.80], ["M9", 149.88, 48.00], ["M9", 149.88, 51.20], ["M9", 149.88, 54.40], ["M9", 156.28, 41.60], ["M9", 156.28, 44.80], ["M9", 156.28, 48.00], ["M9", 156.28, 51.20], ["M9", 156.28, 54.40], ["M9", 162.68, 41.60], ["M9", 162.68, 44.80], ["M9", 162.68, 48.00], ["M9", 162.68, 51.20], ["M9", 162.68, 54.40], ["M9", 207.48, 41.60], ["M9", 207.48, 44.80], ["M9", 207.48, 48.00], ["M9", 207.48, 51.20], ["M9", 207.48, 54.40], ["M9", 213.88, 41.60], ["M9", 213.88, 44.80], ["M9", 213.88, 48.00], ["M9", 213.88, 51.20], ["M9", 213.88, 54.40], ["M9", 220.28, 41.60], ["M9", 220.28, 44.80], ["M9", 220.28, 48.00], ["M9", 220.28, 51.20], ["M9", 220.28, 54.40], ["M9", 265.08, 41.60], ["M9", 265.08, 44.80], ["M9", 265.08, 48.00], ["M9", 265.08, 51.20], ["M9", 265.08, 54.40], ["M9", 271.48, 41.60], ["M9", 271.48, 44.80], ["M9", 271.48, 48.00], ["M9", 271.48, 51.20], ["M9", 271.48, 54.40], ["M9", 277.88, 41.60], ["M9", 277.88, 44.80], ["M9", 277.88, 48.00], ["M9", 277.88, 51.20], ["M9", 277.88, 54.40], ["M9", 9.08, 70.40], ["M9", 9.08, 73.60], ["M9", 9.08, 76.80], ["M9", 9.08, 80.00], ["M9", 9.08, 83.20], ["M9", 15.48, 70.40], ["M9", 15.48, 73.60], ["M9", 15.48, 76.80], ["M9", 15.48, 80.00], ["M9", 15.48, 83.20], ["M9", 60.28, 70.40], ["M9", 60.28, 73.60], ["M9", 60.28, 76.80], ["M9", 60.28, 80.00], ["M9", 60.28, 83.20], ["M9", 66.68, 70.40], ["M9", 66.68, 73.60], ["M9", 66.68, 76.80], ["M9", 66.68, 80.00], ["M9", 66.68, 83.20], ["M9", 73.08, 70.40], ["M9", 73.08, 73.60], ["M9", 73.08, 76.80], ["M9", 73.08, 80.00], ["M9", 73.08, 83.20], ["M9", 117.88, 70.40], ["M9", 117.88, 73.60], ["M9", 117.88, 76.80], ["M9", 117.88, 80.00], ["M9", 117.88, 83.20], ["M9", 124.28, 70.40], ["M9", 124.28, 73.60], ["M9", 124.28, 76.80], ["M9", 124.28, 80.00], ["M9", 124.28, 83.20], ["M9", 130.68, 70.40], ["M9", 130.68, 73.60], ["M9", 130.68, 76.80], ["M9", 130.68, 80.00], ["M9", 130.68, 83.20], ["M9", 175.48, 70.40], ["M9", 175.48, 73.60], ["M9", 175.48, 76.80], ["M9", 175.48, 80.00], ["M9", 175.48, 83.20], ["M9", 181.88, 70.40], ["M9", 181.88, 73.60], ["M9", 181.88, 76.80], ["M9", 181.88, 80.00], ["M9", 181.88, 83.20], ["M9", 188.28, 70.40], ["M9", 188.28, 73.60], ["M9", 188.28, 76.80], ["M9", 188.28, 80.00], ["M9", 188.28, 83.20], ["M9", 233.08, 70.40], ["M9", 233.08, 73.60], ["M9", 233.08, 76.80], ["M9", 233.08, 80.00], ["M9", 233.08, 83.20], ["M9", 239.48, 70.40], ["M9", 239.48, 73.60], ["M9", 239.48, 76.80], ["M9", 239.48, 80.00], ["M9", 239.48, 83.20], ["M9", 245.88, 70.40], ["M9", 245.88, 73.60], ["M9", 245.88, 76.80], ["M9", 245.88, 80.00], ["M9", 245.88, 83.20], ["M9", 290.68, 70.40], ["M9", 290.68, 73.60], ["M9", 290.68, 76.80], ["M9", 290.68, 80.00], ["M9", 290.68, 83.20], ["M9", 297.08, 70.40], ["M9", 297.08, 73.60], ["M9", 297.08, 76.80], ["M9", 297.08, 80.00], ["M9", 297.08, 83.20], ["M9", 303.48, 70.40], ["M9", 303.48, 73.60], ["M9", 303.48, 76.80], ["M9", 303.48, 80.00], ["M9", 303.48, 83.20], ["M9", 34.68, 99.20], ["M9", 34.68, 102.40], ["M9", 34.68, 105.60], ["M9", 34.68, 108.80], ["M9", 34.68, 112.00], ["M9", 41.08, 99.20], ["M9", 41.08, 102.40], ["M9", 41.08, 105.60], ["M9", 41.08, 108.80], ["M9", 41.08, 112.00], ["M9", 47.48, 99.20], ["M9", 47.48, 102.40], ["M9", 47.48, 105.60], ["M9", 47.48, 108.80], ["M9", 47.48, 112.00], ["M9", 92.28, 99.20], ["M9", 92.28, 102.40], ["M9", 92.28, 105.60], ["M9", 92.28, 108.80], ["M9", 92.28, 112.00], ["M9", 98.68, 99.20], ["M9", 98.68, 102.40], ["M9", 98.68, 105.60], ["M9", 98.68, 108.80], ["M9", 98.68, 112.00], ["M9", 105.08, 99.20], ["M9", 105.08, 102.40], ["M9", 105.08, 105.60], ["M9", 105.08, 108.80], ["M9", 105.08, 112.00], ["M9", 149.88, 99.20], ["M9", 149.88, 102.40], ["M9", 149.88, 105.60], ["M9", 149.88, 108.80], ["M9", 149.88, 112.00], ["M9", 156.28, 99.20], ["M9", 156.28, 102.40], ["M9", 156.28, 105.60], ["M9", 156.28, 108.80], ["M9", 156.28, 112.00], ["M9", 162.68, 99.20], ["M9", 162.68, 102.40], ["M9", 162.68, 105.60], ["M9", 162.68, 108.80], ["M9", 162.68, 112.00], ["M9", 207.48, 99.20], ["M9", 207.48, 102.40], ["M9", 207.48, 105.60], ["M9", 207.48, 108.80], ["M9", 207.48, 112.00], ["M9", 213.88, 99.20], ["M9", 213.88, 102.40], ["M9", 213.88, 105.60], ["M9", 213.88, 108.80], ["M9", 213.88, 112.00], ["M9", 220.28, 99.20], ["M9", 220.28, 102.40], ["M9", 220.28, 105.60], ["M9", 220.28, 108.80], ["M9", 220.28, 112.00], ["M9", 265.08, 99.20], ["M9", 265.08, 102.40], ["M9", 265.08, 105.60], ["M9", 265.08, 108.80], ["M9", 265.08, 112.00], ["M9", 271.48, 99.20], ["M9", 271.48, 102.40], ["M9", 271.48, 105.60], ["M9", 271.48, 108.80], ["M9", 271.48, 112.00], ["M9", 277.88, 99.20], ["M9", 277.88, 102.40], ["M9", 277.88, 105.60], ["M9", 277.88, 108.80], ["M9", 277.88, 112.00], ["M9", 9.08, 128.00], ["M9", 9.08, 131.20], ["M9", 9.08, 134.40], ["M9", 9.08, 137.60], ["M9", 9.08, 140.80], ["M9", 15.48, 128.00], ["M9", 15.48, 131.20], ["M9", 15.48, 134.40], ["M9", 15.48, 137.60], ["M9", 15.48, 140.80], ["M9", 60.28, 128.00], ["M9", 60.28, 131.20], ["M9", 60.28, 134.40], ["M9", 60.28, 137.60], ["M9", 60.28, 140.80], ["M9", 66.68, 128.00], ["M9", 66.68, 131.20], ["M9", 66.68, 134.40], ["M9", 66.68, 137.60], ["M9", 66.68, 140.80], ["M9", 73.08, 128.00], ["M9", 73.08, 131.20], ["M9", 73.08, 134.40], ["M9", 73.08, 137.60], ["M9", 73.08, 140.80], ["M9", 117.88, 128.00], ["M9", 117.88, 131.20], ["M9", 117.88, 134.40], ["M9", 117.88, 137.60], ["M9", 117.88, 140.80], ["M9", 124.28, 128.00], ["M9", 124.28, 131.20], ["M9", 124.28, 134.40], ["M9", 124.28, 137.60], ["M9", 124.28, 140.80], ["M9", 130.68, 128.00], ["M9", 130.68, 131.20], ["M9", 130.68, 134.40], ["M9", 130.68, 137.60], ["M9", 130.68, 140.80], ["M9", 175.48, 128.00], ["M9", 175.48, 131.20], ["M9", 175.48, 134.40], ["M9", 175.48, 137.60], ["M9", 175.48, 140.80], ["M9", 181.88, 128.00], ["M9", 181.88, 131.20], ["M9", 181.88, 134.40], ["M9", 181.88, 137.60], ["M9", 181.88, 140.80], ["M9", 188.28, 128.00], ["M9", 188.28, 131.20], ["M9", 188.28, 134.40], ["M9", 188.28, 137.60], ["M9", 188.28, 140.80], ["M9", 233.08, 128.00], ["M9", 233.08, 131.20], ["M9", 233.08, 134.40], ["M9", 233.08, 137.60], ["M9", 233.08, 140.80], ["M9", 239.48, 128.00], ["M9", 239.48, 131.20], ["M9", 239.48, 134.40], ["M9", 239.48, 137.60], ["M9", 239.48, 140.80], ["M9", 245.88, 128.00], ["M9", 245.88, 131.20], ["M9", 245.88, 134.40], ["M9", 245.88, 137.60], ["M9", 245.88, 140.80], ["M9", 290.68, 128.00], ["M9", 290.68, 131.20], ["M9", 290.68, 134.40], ["M9", 290.68, 137.60], ["M9", 290.68, 140.80], ["M9", 297.08, 128.00], ["M9", 297.08, 131.20], ["M9", 297.08, 134.40], ["M9", 297.08, 137.60], ["M9", 297.08, 140.80], ["M9", 303.48, 128.00], ["M9", 303.48, 131.20], ["M9", 303.48, 134.40], ["M9", 303.48, 137.60], ["M9", 303.48, 140.80]]
sources.VSS = [["M9", 31.48, 12.80], ["M9", 31.48, 16.00], ["M9", 31.48, 19.20], ["M9", 31.48, 22.40], ["M9", 31.48, 25.60], ["M9", 37.88, 12.80], ["M9", 37.88, 16.00], ["M9", 37.88, 19.20], ["M9", 37.88, 22.40], ["M9", 37.88, 25.60], ["M9", 44.28, 12.80], ["M9", 44.28, 16.00], ["M9", 44.28, 19.20], ["M9", 44.28, 22.40], ["M9", 44.28, 25.60], ["M9", 89.08, 12.80], ["M9", 89.08, 16.00], ["M9", 89.08, 19.20], ["M9", 89.08, 22.40], ["M9", 89.08, 25.60], ["M9", 95.48, 12.80], ["M9", 95.48, 16.00], ["M9", 95.48, 19.20], ["M9", 95.48, 22.40], ["M9", 95.48, 25.60], ["M9", 101.88, 12.80], ["M9", 101.88, 16.00], ["M9", 101.88, 19.20], ["M9", 101.88, 22.40], ["M9", 101.88, 25.60], ["M9", 146.68, 12.80], ["M9", 146.68, 16.00], ["M9", 146.68, 19.20], ["M9", 146.68, 22.40], ["M9", 146.68, 25.60], ["M9", 153.08, 12.80], ["M9", 153.08, 16.00], ["M9", 153.08, 19.20], ["M9", 153.08, 22.40], ["M9", 153.08, 25.60], ["M9", 159.48, 12.80], ["M9", 159.48, 16.00], ["M9", 159.48, 19.20], ["M9", 159.48, 22.40], ["M9", 159.48, 25.60], ["M9", 204.28, 12.80], ["M9", 204.28, 16.00], ["M9", 204.28, 19.20], ["M9", 204.28, 22.40], ["M9", 204.28, 25.60], ["M9", 210.68, 12.80], ["M9", 210.68, 16.00], ["M9", 210.68, 19.20], ["M9", 210.68, 22.40], ["M9", 210.68, 25.60], ["M9", 217.08, 12.80], ["M9", 217.08, 16.00], ["M9", 217.08, 19.20], ["M9", 217.08, 22.40], ["M9", 217.08, 25.60], ["M9", 261.88, 12.80], ["M9", 261.88, 16.00], ["M9", 261.88, 19.20], ["M9", 261.88, 22.40], ["M9", 261.88, 25.60], ["M9", 268.28, 12.80], ["M9", 268.28, 16.00], ["M9", 268.28, 19.20], ["M9", 268.28, 22.40], ["M9", 268.28, 25.60], ["M9", 274.68, 12.80], ["M9", 274.68, 16.00], ["M9", 274.68, 19.20], ["M9", 274.68, 22.40], ["M9", 274.68, 25.60], ["M9", 5.88, 41.60], ["M9", 5.88, 44.80], ["M9", 5.88, 48.00], ["M9", 5.88, 51.20], ["M9", 5.88, 54.40], ["M9", 12.28, 41.60], ["M9", 12.28, 44.80], ["M9", 12.28, 48.00], ["M9", 12.28, 51.20], ["M9", 12.28, 54.40], ["M9", 18.68, 41.60], ["M9", 18.68, 44.80], ["M9", 18.68, 48.00], ["M9", 18.68, 51.20], ["M9", 18.68, 54.40], ["M9", 63.48, 41.60], ["M9", 63.48, 44.80], ["M9", 63.48, 48.00], ["M9", 63.48, 51.20], ["M9", 63.48, 54.40], ["M9", 69.88, 41.60], ["M9", 69.88, 44.80], ["M9", 69.88, 48.00], ["M9", 69.88, 51.20], ["M9", 69.88, 54.40], ["M9", 76.28, 41.60], ["M9", 76.28, 44.80], ["M9", 76.28, 48.00], ["M9", 76.28, 51.20], ["M9", 76.28, 54.40], ["M9", 121.08, 41.60], ["M9", 121.08, 44.80], ["M9", 121.08, 48.00], ["M9", 121.08, 51.20], ["M9", 121.08, 54.40], ["M9", 127.48, 41.60], ["M9", 127.48, 44.80], ["M9", 127.48, 48.00], ["M9", 127.48, 51.20], ["M9", 127.48, 54.40], ["M9", 133.88, 41.60], ["M9", 133.88, 44.80], ["M9", 133.88, 48.00], ["M9", 133.88, 51.20], ["M9", 133.88, 54.40], ["M9", 178.68, 41.60], ["M9", 178.68, 44.80], ["M9", 178.68, 48.00], ["M9", 178.68, 51.20], ["M9", 178.68, 54.40], ["M9", 185.08, 41.60], ["M9", 185.08, 44.80], ["M9", 185.08, 48.00], ["M9", 185.08, 51.20], ["M9", 185.08, 54.40], ["M9", 191.48, 41.60], ["M9", 191.48, 44.80], ["M9", 191.48, 48.00], ["M9", 191.48, 51.20], ["M9", 191.48, 54.40], ["M9", 236.28, 41.60], ["M9", 236.28, 44.80], ["M9", 236.28, 48.00], ["M9", 236.28, 51.20], ["M9", 236.28, 54.40], ["M9", 242.68, 41.60], ["M9", 242.68, 44.80], ["M9", 242.68, 48.00], ["M9", 242.68, 51.20], ["M9", 242.68, 54.40], ["M9", 249.08, 41.60], ["M9", 249.08, 44.80], ["M9", 249.08, 48.00], ["M9", 249.08, 51.20], ["M9", 249.08, 54.40], ["M9", 293.88, 41.60], ["M9", 293.88, 44.80], ["M9", 293.88, 48.00], ["M9", 293.88, 51.20], ["M9", 293.88, 54.40], ["M9", 300.28, 41.60], ["M9", 300.28, 44.80], ["M9", 300.28, 48.00], ["M9", 300.28, 51.20], ["M9", 300.28, 54.40], ["M9", 306.68, 41.60], ["M9", 306.68, 44.80], ["M9", 306.68, 48.00], ["M9", 306.68, 51.20], ["M9", 306.68, 54.40], ["M9", 31.48, 70.40], ["M9", 31.48, 73.60], ["M9", 31.48, 76.80], ["M9", 31.48, 80.00], ["M9", 31.48, 83.20], ["M9", 37.88, 70.40], ["M9", 37.88, 73.60], ["M9", 37.88, 76.80], ["M9", 37.88, 80.00], ["M9", 37.88, 83.20], ["M9", 44.28, 70.40], ["M9", 44.28, 73.60], ["M9", 44.28, 76.80], ["M9", 44.28, 80.00], ["M9", 44.28, 83.20], ["M9", 89.08, 70.40], ["M9", 89.08, 73.60], ["M9", 89.08, 76.80], ["M9", 89.08, 80.00], ["M9", 89.08, 83.20], ["M9", 95.48, 70.40], ["M9", 95.48, 73.60], ["M9", 95.48, 76.80], ["M9", 95.48, 80.00], ["M9", 95.48, 83.20], ["M9", 101.88, 70.40], ["M9", 101.88, 73.60], ["M9", 101.88, 76.80], ["M9", 101.88, 80.00], ["M9", 101.88, 83.20], ["M9", 146.68, 70.40], ["M9", 146.68, 73.60], ["M9", 146.68, 76.80], ["M9", 146.68, 80.00], ["M9", 146.68, 83.20], ["M9", 153.08, 70.40], ["M9", 153.08, 73.60], ["M9", 153.08, 76.80], ["M9", 153.08, 80.00], ["M9", 153.08, 83.20], ["M9", 159.48, 70.40], ["M9", 159.48, 73.60], ["M9", 159.48, 76.80], ["M9", 159.48, 80.00], ["M9", 159.48, 83.20], ["M9", 204.28, 70.40], ["M9", 204.28, 73.60], ["M9", 204.28, 76.80], ["M9", 204.28, 80.00], ["M9", 204.28, 83.20], ["M9", 210.68, 70.40], ["M9", 210.68, 73.60], ["M9", 210.68, 76.80], ["M9", 210.68, 80.00], ["M9", 210.68, 83.20], ["M9", 217.08, 70.40], ["M9", 217.08, 73.60], ["M9", 217.08, 76.80], ["M9", 217.08, 80.00], ["M9", 217.08, 83.20], ["M9", 261.88, 70.40], ["M9", 261.88, 73.60], ["M9", 261.88, 76.80], ["M9", 261.88, 80.00], ["M9", 261.88, 83.20], ["M9", 268.28, 70.40], ["M9", 268.28, 73.60], ["M9", 268.28, 76.80], ["M9", 268.28, 80.00], ["M9", 268.28, 83.20], ["M9", 274.68, 70.40], ["M9", 274.68, 73.60], ["M9", 274.68, 76.80], ["M9", 274.68, 80.00], ["M9", 274.68, 83.20], ["M9", 5.88, 99.20], ["M9", 5.88, 102.40], ["M9", 5.88, 105.60], ["M9", 5.88, 108.80], ["M9", 5.88, 112.00], ["M9", 12.28, 99.20], ["M9", 12.28, 102.40], ["M9", 12.28, 105.60], ["M9", 12.28, 108.80], ["M9", 12.28, 112.00], ["M9", 18.68, 99.20], ["M9", 18.68, 102.40], ["M9", 18.68, 105.60], ["M9", 18.68, 108.80], ["M9", 18.68, 112.00], ["M9", 63.48, 99.20], ["M9", 63.48, 102.40], ["M9", 63.48, 105.60], ["M9", 63.48, 108.80], ["M9", 63.48, 112.00], ["M9", 69.88, 99.20], ["M9", 69.88, 102.40], ["M9", 69.88, 105.60], ["M9", 69.88, 108.80], ["M9", 69.88, 112.00], ["M9", 76.28, 99.20], ["M9", 76.28, 102.40], ["M9", 76.28, 105.60], ["M9", 76.28, 108.80], ["M9", 76.28, 112.00], ["M9", 121.08, 99.20], ["M9", 121.08, 102.40], ["M9", 121.08, 105.60], ["M9", 121.08, 108.80], ["M9", 121.08, 112.00], ["M9", 127.48, 99.20], ["M9", 127.48, 102.40], ["M9", 127.48, 105.60], ["M9", 127.48, 108.80], ["M9", 127.48, 112.00], ["M9", 133.88, 99.20], ["M9", 133.88, 102.40], ["M9", 133.88, 105.60], ["M9", 133.88, 108.80], ["M9", 133.88, 112.00], ["M9", 178.68, 99.20], ["M9", 178.68, 102.40], ["M9", 178.68, 105.60], ["M9", 178.68, 108.80], ["M9", 178.68, 112.00], ["M9", 185.08, 99.20], ["M9", 185.08, 102.40], ["M9", 185.08, 105.60], ["M9", 185.08, 108.80], ["M9", 185.08, 112.00], ["M9", 191.48, 99.20], ["M9", 191.48, 102.40], ["M9", 191.48, 105.60], ["M9", 191.48, 108.80], ["M9", 191.48, 112.00], ["M9", 236.28, 99.20], ["M9", 236.28, 102.40], ["M9", 236.28, 105.60], ["M9", 236.28, 108.80], ["M9", 236.28, 112.00], ["M9", 242.68, 99.20], ["M9", 242.68, 102.40], ["M9", 242.68, 105.60], ["M9", 242.68, 108.80], ["M9", 242.68, 112.00], ["M9", 249.08, 99.20], ["M9", 249.08, 102.40], ["M9", 249.08, 105.60], ["M9", 249.08, 108.80], ["M9", 249.08, 112.00], ["M9", 293.88, 99.20], ["M9", 293.88, 102.40], ["M9", 293.88, 105.60], ["M9", 293.88, 108.80], ["M9", 293.88, 112.00], ["M9", 300.28, 99.20], ["M9", 300.28, 102.40], ["M9", 300.28, 105.60], ["M9", 300.28, 108.80], ["M9", 300.28, 112.00], ["M9", 306.68, 99.20], ["M9", 306.68, 102.40], ["M9", 306.68, 105.60], ["M9", 306.68, 108.80], ["M9", 306.68, 112.00], ["M9", 31.48, 128.00], ["M9", 31.48, 131.20], ["M9", 31.48, 134.40], ["M9", 31.48, 137.60], ["M9", 31.48, 140.80], ["M9", 37.88, 128.00], ["M9", 37.88, 131.20], ["M9", 37.88, 134.40], ["M9", 37.88, 137.60], ["M9", 37.88, 140.80], ["M9", 44.28, 128.00], ["M9", 44.28, 131.20], ["M9", 44.28, 134.40], ["M9", 44.28, 137.60], ["M9", 44.28, 140.80], ["M9", 89.08, 128.00], ["M9", 89.08, 131.20], ["M9", 89.08, 134.40], ["M9", 89.08, 137.60], ["M9", 89.08, 140.80], ["M9", 95.48, 128.00], ["M9", 95.48, 131.20], ["M9", 95.48, 134.40], ["M9", 95.48, 137.60], ["M9", 95.48, 140.80], ["M9", 101.88, 128.00], ["M9", 101.88, 131.20], ["M9", 101.88, 134.40], ["M9", 101.88, 137.60], ["M9", 101.88, 140.80], ["M9", 146.68, 128.00], ["M9", 146.68, 131.20], ["M9", 146.68, 134.40], ["M9", 146.68, 137.60], ["M9", 146.68, 140.80], ["M9", 153.08, 128.00], ["M9", 153.08, 131.20], ["M9", 153.08, 134.40], ["M9", 153.08, 137.60], ["M9", 153.08, 140.80], ["M9", 159.48, 128.00], ["M9", 159.48, 131.20], ["M9", 159.48, 134.40], ["M9", 159.48, 137.60], ["M9", 159.48, 140.80], ["M9", 204.28, 128.00], ["M9", 204.28, 131.20], ["M9", 204.28, 134.40], ["M9", 204.28, 137.60], ["M9", 204.28, 140.80], ["M9", 210.68, 128.00], ["M9", 210.68, 131.20], ["M9", 210.68, 134.40], ["M9", 210.68, 137.60], ["M9", 210.68, 140.80], ["M9", 217.08, 128.00], ["M9", 217.08, 131.20], ["M9", 217.08, 134.40], ["M9", 217.08, 137.60], ["M9", 217.08, 140.80], ["M9", 261.88, 128.00], ["M9", 261.88, 131.20], ["M9", 261.88, 134.40], ["M9", 261.88, 137.60], ["M9", 261.88, 140.80], ["M9", 268.28, 128.00], ["M9", 268.28, 131.20], ["M9", 268.28, 134.40], ["M9", 268.28, 137.60], ["M9", 268.28, 140.80], ["M9", 274.68, 128.00], ["M9", 274.68, 131.20], ["M9", 274.68, 134.40], ["M9", 274.68, 137.60], ["M9", 274.68, 140.80]]

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "s_axis_tdata[22]", "s_axis_tdata[23]", "s_axis_tdata[152]", "s_axis_tdata[153]", "s_axis_tdata[154]", "s_axis_tdata[155]", "s_axis_tdata[156]", "s_axis_tdata[157]", "s_axis_tdata[158]", "s_axis_tdata[159]", "s_axis_tdata[160]", "s_axis_tdata[161]", "s_axis_tdata[162]", "s_axis_tdata[163]", "s_axis_tdata[164]", "s_axis_tdata[165]", "s_axis_tdata[166]", "s_axis_tdata[167]", "s_axis_tdata[168]", "s_axis_tdata[169]", "s_axis_tdata[170]", "s_axis_tdata[171]", "s_axis_tdata[172]", "s_axis_tdata[173]", "s_axis_tdata[174]", "s_axis_tdata[175]", "s_axis_tdata[176]", "s_axis_tdata[177]", "s_axis_tdata[178]", "s_axis_tdata[179]", "s_axis_tdata[180]", "s_axis_tdata[181]", "s_axis_tdata[182]", "s_axis_tdata[183]", "s_axis_tdata[184]", "s_axis_tdata[185]", "s_axis_tdata[186]", "s_axis_tdata[187]", "s_axis_tdata[188]", "s_axis_tdata[189]", "s_axis_tdata[190]", "s_axis_tdata[191]", "s_axis_tdata[192]", "s_axis_tdata[193]", "s_axis_tdata[194]", "s_axis_tdata[195]", "s_axis_tdata[196]", "s_axis_tdata[197]", "s_axis_tdata[198]", "s_axis_tdata[199]", "s_axis_tdata[200]", "s_axis_tdata[201]", "s_axis_tdata[202]", "s_axis_tdata[203]", "s_axis_tdata[204]", "s_axis_tdata[205]", "s_axis_tdata[206]", "s_axis_tdata[207]", "s_axis_tdata[208]", "s_axis_tdata[209]", "s_axis_tdata[210]", "s_axis_tdata[211]", "s_axis_tdata[212]", "s_axis_tdata[213]", "s_axis_tdata[214]", "s_axis_tdata[215]", "s_axis_tdata[216]", "s_axis_tdata[217]", "s_axis_tdata[218]", "s_axis_tdata[219]", "s_axis_tdata[220]", "s_axis_tdata[221]", "s_axis_tdata[222]", "s_axis_tdata[223]", "s_axis_tdata[224]", "s_axis_tdata[225]", "s_axis_tdata[226]", "s_axis_tdata[227]", "s_axis_tdata[228]", "s_axis_tdata[229]", "s_axis_tdata[230]", "s_axis_tdata[231]", "s_axis_tdata[232]", "s_axis_tdata[233]", "s_axis_tdata[234]", "s_axis_tdata[235]", "s_axis_tdata[236]", "s_axis_tdata[237]", "s_axis_tdata[238]", "s_axis_tdata[239]", "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]", "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]"]
reason = "no register holds more than 16 bits, the record buffer stores the acceptance time over the record's reserved bits 255:240, and the record's other reserved bits (23:22 and 239:152) are ignored, so the input register leaves them out"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Registers that synthesis recodes
[[retimed]]
registers = ["u_block_assembly.angle_9[9]", "u_block_assembly.quadrant_5[23]", "u_block_assembly.quadrant_pipe[6][23]", "u_block_assembly.quadrant_pipe[7][23]", "u_block_assembly.quadrant_pipe[8][23]"]
reason = "the rtl check finds no partner for bit 1 of vertex 0 in the quadrant stages (flattened bit 23 in the RTL, [0][1] in the netlist), so the pseudo-angle bit that they feed, angle_9[9], reads as differing; the project's equivalence check proves the routed netlist equal to the RTL"

# Built views
[vars]
build = "build"

[files]
synth = "$build/synth/trisoup_recon.v"
def = "$build/final/trisoup_recon.def"
gds = "$build/final/trisoup_recon.gds"

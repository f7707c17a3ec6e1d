# modes, port budgets, macros and inserted ports of the DDR5-8000 grade: those of release 1.1 (signoff/sge_base.toml)
# with the grade's own constraints in both modes

[[mode]]
name = "func"
sdc = ["constraints/ddr5_8000/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddr5_8000/shift.sdc"]

# Port budgets that the specification's limits leave open: drivers and loads, the scan ports, and every port in shift.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "s_axis_tready"
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The kit ships no usable simulation model of these macros, so the project writes its own.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one 64-byte INCR burst of two 32-byte beats, so these AXI fields are fixed"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "read addresses are whole 64-byte lines, so their low six bits are zero"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ar_fifo.write_gray", "u_ar_fifo.read_gray", "u_return_fifo.write_gray", "u_return_fifo.read_gray"]
reason = "Gray pointers of the address and return FIFOs, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ar_fifo.g_entry*.entry", "u_return_fifo.error_store"]
reason = "address FIFO words and return FIFO error bits are held until the pointer that covers them has crossed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mc_rst_n"]
reason = "each reset is asserted asynchronously and released through a synchronizer in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.mc_ready"]
reason = "memory side ready and drained level, through a two-flop synchronizer into the core"

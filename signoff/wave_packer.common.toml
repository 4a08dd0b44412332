# Sign-off settings shared by every release

# Scan chains are stitched after placement. In functional mode the scan
# enable is low, and the scan outputs, tied low in the RTL, are not compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]", "ahb_hsize"]
reason = "every access is a word access, so the byte offset, the transfer size and BUSY are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[15]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field in these write-data bits"

# The typical view without its internal power tables, so that the clock pins
# add nothing to each macro's specified 1.2 mW. The view's leakage and the
# switching of the macro pins' nets still count (scripts/macro_liberty.py,
# make views).
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { typical = "build/views/fakeregfile_32x46.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wave_packer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wave_packer_shift.sdc"]

# Scan ports: the tester takes 40% of the shift clock's period on each side
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# Functional ports keep their budgets while the chains shift
[[timing.port]]
name = "idx_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "tri_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ahb_h*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.control_request", "u_ahb_regs.control_ack", "u_ahb_regs.need_control", "u_ahb_regs.snapshot_request", "u_ahb_regs.snapshot_ack", "u_ahb_regs.status_request", "u_ahb_regs.status_ack"]
reason = "four-phase request and acknowledge levels and the resend request, each through a two-flop wpk_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_enable", "u_ahb_regs.held_vlimit", "u_ahb_regs.held_tlimit", "u_ahb_regs.held_start"]
reason = "the CONTROL copy is reloaded only while the request and its synchronized acknowledge are low, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.counter_held"]
reason = "the core copies the counters and then raises the acknowledge, and the AHB side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.status_held"]
reason = "the core copies the status bits and then raises the acknowledge, and the AHB side loads them on the synchronized acknowledge"

# Resets
# Shift mode bypasses the reset synchronizers by test_mode, and only shifts.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop wpk_reset_sync in its own domain"

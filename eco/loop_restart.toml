# Loop restart (RESTART, address 0x03) as spare gates on the routed Release 1.3 block.
# Nets named restart_* are new; every other net is a net of the start, named as the start's netlist
# names it. Each gate takes a free spare of its kind, and each move takes a load pin of the start
# from its net to a new one.

level = "gibli_cpr"

# nets of the start that the change reads
[nets]
_09899_ = "u_config.address[1], the inverter after its flop"
_10651_ = "u_config.address[0], the inverter after its flop"
_02326_ = "u_config.address[2] inverted, the flop's QN"
_02327_ = "u_config.address[3] inverted, the flop's QN"
_09898_ = "a packet taken for this instance with address bits 7 to 4 clear"
_04980_ = "the top's reset, u_control.rst_q2, active high"
_08752_ = "neither a commit (u_config.sync_commit) nor the reset"
_09902_ = "u_config.data_low[0]"
_03092_ = "u_config.sync_commit inverted, the flop's QN"
_08631_ = "neither the reset nor an enable commit, for u_loop.phase and u_config.enable"
eco__08350_ = "neither the reset nor an enable commit, for u_loop.frequency"

# address 0x03 written by a packet taken outside reset
[[gate]]
kind = "NAND2x1"
pins = { A = "_09899_", B = "_10651_", Y = "restart_address_low_n" }

[[gate]]
kind = "NAND2x1"
pins = { A = "_02326_", B = "_02327_", Y = "restart_address_high_n" }

[[gate]]
kind = "NOR2x1"
pins = { A = "restart_address_low_n", B = "restart_address_high_n", Y = "restart_address" }

[[gate]]
kind = "NAND2x1"
pins = { A = "_09898_", B = "restart_address", Y = "restart_write_n" }

[[gate]]
kind = "NOR2x1"
pins = { A = "restart_write_n", B = "_04980_", Y = "restart_write" }

# the armed bit: the write's data, else kept until a commit or the reset
[[gate]]
kind = "INVx1"
pins = { A = "_08752_", Y = "restart_commit_or_reset" }

[[gate]]
kind = "NOR2x1"
pins = { A = "restart_armed_n", B = "restart_commit_or_reset", Y = "restart_armed_kept" }

[[gate]]
kind = "AO22x1"
pins = { A1 = "restart_write", A2 = "_09902_", B1 = "restart_write_n", B2 = "restart_armed_kept", Y = "restart_armed_next" }

# The armed bit takes the clock leaf, scan enable and chain place of the nearest configuration
# register on the free-running clock, so that it is written while the loop's clocks are stopped.
[flop]
kind = "SDFHx1"
pins = { D = "restart_armed_next", QN = "restart_armed_n" }
partner = "u_config.*"

# a commit of the armed bit joins the clear of the loop phase and of the loop frequency
[[gate]]
kind = "OAI21x1"
pins = { A1 = "_03092_", A2 = "restart_armed_n", B = "_08631_", Y = "restart_phase_clear" }

[[gate]]
kind = "INVx1"
pins = { A = "restart_phase_clear", Y = "restart_phase_clear_n" }

[[move]]
from = "_08631_"
to = "restart_phase_clear_n"
pins = ["_20025_/A", "_20048_/B", "_20050_/B", "rebuffer6474/A"]

[[gate]]
kind = "OAI21x1"
pins = { A1 = "_03092_", A2 = "restart_armed_n", B = "eco__08350_", Y = "restart_frequency_clear" }

[[gate]]
kind = "INVx1"
pins = { A = "restart_frequency_clear", Y = "restart_frequency_clear_n" }

[[move]]
from = "eco__08350_"
to = "restart_frequency_clear_n"
pins = ["eco__20926_/A1", "rebuffer23284/A"]

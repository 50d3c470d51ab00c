[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_activity_pkg.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sram_activity_pkg.sv", "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sram_activity_pkg.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the SRAM views limit these pins to a 0.04 ns slew that no standard cell reaches; they are held to the SDC's 1.0 ns"

[[crossing]]
scheme = "synchroniser"
from = ["mains_zc"]
reason = "the mains zero-crossing pulse comes from outside with no clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_seq.g_domain[*].hold_q"]
reason = "the power-on reset and the sequencer's domain reset assert at any time and release through each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray_q", "u_fifo.write_gray_q"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bb_mailbox.acknowledge_toggle_q", "u_bb_mailbox.request_toggle_q", "u_smp_mailbox.acknowledge_toggle_q", "u_smp_mailbox.request_toggle_q"]
reason = "mailbox request and acknowledge toggles, one transition for each access"

[[crossing]]
scheme = "synchroniser"
from = ["u_bb.idle", "u_smp.idle", "u_seq.g_domain[*].gate_enable_q", "u_seq.g_domain[*].stop_pending_q", "u_seq.g_domain[1].ready_q", "u_bb_reset_sync.stages_q[2]", "u_smp_reset_sync.stages_q[2]"]
reason = "level flags of the stop and start handshake and the bb ready flag, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_bb_mailbox.request_q", "u_smp_mailbox.request_q", "u_bb_mailbox.response_q", "u_smp_mailbox.response_q"]
reason = "mailbox words, held from before the toggle that announces them until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis by the floorplan and placement scripts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain passes from one root clock tree to another"

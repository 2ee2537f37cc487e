# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.first", "u_rst_core.second"]
modes = ["func"]
reason = "rst_core_n clears both flip-flops of the clk_core reset_sync asynchronously and is released through its two stages"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_bridge.early", "u_bridge.hreadyout"]
modes = ["func"]
reason = "hresetn clears the bridge's early-accept flip-flop and sets hreadyout directly, so that hreadyout is high in reset and an address phase in the two cycles before the synchronized reset rises is held with hreadyout low; at the edge that releases them both inputs equal the reset values, because a master drives IDLE in reset, so the release cannot make them metastable"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rst_hclk.first", "u_rst_hclk.second"]
modes = ["func"]
reason = "hresetn clears both flip-flops of the hclk reset_sync asynchronously and is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_rst_smp.first", "u_rst_smp.second"]
modes = ["func"]
reason = "smp_rst_n clears both flip-flops of the smp_clk reset_sync asynchronously and is released through its two stages"

# register request, hclk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "four-phase request level into u_bridge.u_sync_request, raised only after the held fields are loaded and dropped only after the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr"]
to = ["u_bridge.csr_write", "u_bridge.csr_addr"]
reason = "loaded from the address phase's copy in the edge that raises the request, held until the acknowledge is seen, and copied by the u_request_gate clock whose enable take follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_wdata"]
to = ["u_bridge.csr_wdata"]
reason = "held_wdata is loaded in the edge that raises the request, and is copied with the address into the core flip-flops csr_wdata by the u_request_gate clock, whose enable take follows the synchronized request, so csr and the banks write from core flip-flops only"

# register response, clk_core to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
reason = "four-phase acknowledge level into u_bridge.u_sync_acknowledge, raised in the edge that loads the response and dropped only after the request is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
reason = "response loaded by the u_response_gate clock at the end of W2, in the edge that raises the acknowledge, held until the next request, and read on hclk only in WAIT once the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_sync_request.q"]
reason = "the core's synchronized request level, returned into u_bridge.u_sync_request_echo, so that after an hresetn the bridge raises a request only once the core has seen the cut one low"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.armed"]
reason = "core ready level into u_bridge.u_sync_core_up, so the bridge answers ERROR while the core domain is in reset"

# interrupt, clk_core to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.irq_level"]
reason = "interrupt level from a core flip-flop into u_irq.u_sync_irq, whose second stage drives irq"

# sample words, smp_clk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_smp.flag"]
reason = "word toggle flag into u_writer.u_sync_flag, followed by flag_late so that the flag path is one stage longer than the running level and its reset edge is never taken as a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp.running"]
reason = "sample domain reset level into u_writer.u_sync_running, which holds off and re-references the flag after a sample reset"

[[crossing]]
scheme = "qualified"
from = ["u_smp.word"]
to = ["u_writer.ring_wdata"]
reason = "word is held for eight smp_clk periods (489 ns) after its flag toggles and is copied about four core cycles later by the u_write_gate clock, whose enable take follows the synchronized flag"

# unused port bit
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, because SEQ is served as a single transfer and BUSY gets the same zero-wait OKAY as IDLE"

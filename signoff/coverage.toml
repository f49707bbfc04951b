# Coverage points that no input can reach. An exclusion names the source text, so it also
# leaves out the reachable arm of the same line.

[[coverage.exclude]]
module = "reg_front"
text = ["default: begin"]
reason = "Default arm of the register front end. It uses five of the eight state codes, and no input leads to the others."

[[coverage.exclude]]
module = "reg_front"
text = ["end else if (!ack_sync) begin"]
reason = "The wait for ack_sync at the end of FLUSH never runs. cross_req is held low through the register reset and the three counting cycles after it (at least 70 ns), and the core drops cross_ack within four clk cycles of that, so ack_sync is always low when the count ends."

[[coverage.exclude]]
module = "csr"
text = ["if (qp_ready) begin"]
reason = "The wait arms of QP_READ and QP_WRITE never run. The ordering engine drops csr_ready only during the QP sweep, when csr refuses every access, and in the cycle after a csr transfer. Both states are entered two or more cycles after either, so qp_ready is always high on entry."

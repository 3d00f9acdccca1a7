# Clock arrivals that differ from their domain's mean on purpose. Each offset is in ps against the mean
# clock arrival of the domain's registers outside every group, at the slow (SS) and the fast (FF) corner,
# and each group must land within 25 ps of it at both. Pins are instance patterns with a pin name.

dict set skew_schedule divider_gate {
  clock clk_core
  pins {u_clk_rst.u_divider.u_gate/CLK}
  slow -170.0
  fast -102.0
  reason "The gate is clocked near the root, so that the clk_cfg tree behind it and the cfg mux reaches the clk_core mean and stays under 420 ps."
}

dict set skew_schedule bank_clocks {
  clock clk_core
  pins {g_port*.u_tmpl.u_ram/clk g_sess*.u_sess.u_ram/rclk g_sess*.u_sess.u_ram/wclk}
  slow -60.0
  fast -36.0
  reason "An early bank clock removes most of the 55 ps hold of the bank inputs and lengthens the template read path."
}

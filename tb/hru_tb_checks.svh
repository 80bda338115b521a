// ---------------------------------------------------------------
// hru_tb_checks.svh    Port checks active in every run
// ---------------------------------------------------------------

  // ---------------------------------------------------------------
  // Reset windows seen at the ports
  // ---------------------------------------------------------------

  int  core_low_edges;
  int  core_high_edges;
  int  core_last_low;
  int  apb_low_edges;
  int  apb_high_edges;
  int  apb_last_low;
  bit  core_in_reset;
  bit  apb_in_reset;

  initial begin
    core_low_edges  = 0;
    core_high_edges = 0;
    core_last_low   = 0;
    apb_low_edges   = 0;
    apb_high_edges  = 0;
    apb_last_low    = 0;
  end

  function automatic bit reset_window(input bit low, input int low_edges, input int high_edges,
                                      input int last_low);
    if (low)
      return low_edges >= RESET_ENTER_EDGE;
    return last_low >= RESET_ENTER_EDGE && high_edges <= RESET_LEAVE_EDGE;
  endfunction

  // ---------------------------------------------------------------
  // No transfer while the logic behind a port is in reset
  // ---------------------------------------------------------------

  // Port values are taken a quarter period after the falling edge, where
  // they hold for the next rising edge.
  bit in_transfer_next;
  bit in_ready_next;
  bit out_transfer_next;
  bit out_valid_next;
  bit apb_transfer_next;
  bit apb_ready_next;

  initial begin
    in_transfer_next  = 0;
    in_ready_next     = 0;
    out_transfer_next = 0;
    out_valid_next    = 0;
    apb_transfer_next = 0;
    apb_ready_next    = 0;
  end

  always @(negedge clk) begin
    #(sample_ns);
    in_transfer_next  = in_valid && in_ready;
    in_ready_next     = in_ready;
    out_transfer_next = out_valid && out_ready;
    out_valid_next    = out_valid;
  end

  always @(negedge pclk) begin
    #1.0;
    apb_transfer_next = apb_sel && apb_enable && apb_ready;
    apb_ready_next    = apb_ready;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      if (core_low_edges != 0)
        core_last_low = core_low_edges;
      core_low_edges  = 0;
      core_high_edges = core_high_edges + 1;
    end
    core_in_reset = reset_window(!rst_n, core_low_edges, core_high_edges, core_last_low);
    if (core_in_reset && cycle > 0) begin
      if (in_transfer_next)
        fail("input pair taken while the core is in reset");
      if (out_transfer_next)
        fail("output pair taken while the core is in reset");
      if (in_ready_next)
        fail("in_ready high while the core is in reset");
      if (out_valid_next)
        fail("out_valid high while the core is in reset");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges  = apb_low_edges + 1;
      apb_high_edges = 0;
    end else begin
      if (apb_low_edges != 0)
        apb_last_low = apb_low_edges;
      apb_low_edges  = 0;
      apb_high_edges = apb_high_edges + 1;
    end
    apb_in_reset = reset_window(!presetn, apb_low_edges, apb_high_edges, apb_last_low);
    if (apb_in_reset && pclk_cycle > 0) begin
      if (apb_transfer_next)
        fail("APB transfer completed while the APB side is in reset");
      if (apb_ready_next)
        fail("apb_ready high while the APB side is in reset");
    end
  end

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
    if (presetn && apb_high_edges == READY_EDGE && apb_last_low >= APB_RESET_PCLK - 1 && !apb_ready_next)
      fail($sformatf("apb_ready still low at edge %0d after presetn rose", READY_EDGE));
  end

  // ---------------------------------------------------------------
  // Line SRAM access schedule
  // ---------------------------------------------------------------

  // An advance that brings a pixel pair or a flush pair reads one word in
  // each of the four slots other than the row's own slot, all in the same
  // half, and the pair's write follows two advances later in the slot that
  // the read left out. Pads and empty slots make no access, and no macro
  // is read and written on one edge.
  typedef struct packed {
    logic [2:0] slot;
    logic       high;
    logic [7:0] address;
  } read_event_t;

  localparam int READ_HISTORY = 3;

  read_event_t read_history [READ_HISTORY];
  longint      read_events  = 0;
  longint      write_events = 0;

  task automatic check_access(input bit [9:0] reads, input bit [9:0] writes, input bit [9:0] unknown);
    int          slots;
    int          left_out;
    int          written;
    bit          high;
    logic [7:0]  address;
    read_event_t last;
    bit          matched;

    if (unknown != 0)
      fail($sformatf("line SRAM access with an unknown enable, macros %b", unknown));

    slots    = 0;
    left_out = 0;
    high     = 0;
    address  = '0;
    for (int k = 0; k < 5; k++) begin
      if (reads[2*k] && reads[2*k+1])
        fail($sformatf("both macros of slot %0d read on one edge", k));
      if (reads[2*k] || reads[2*k+1]) begin
        if (slots == 0) begin
          high    = reads[2*k+1];
          address = hru_sram_probe::address_edge[2*k + int'(reads[2*k+1])];
        end else if (high != reads[2*k+1] || address != hru_sram_probe::address_edge[2*k + int'(reads[2*k+1])]) begin
          fail($sformatf("slot %0d read at half %0d word %0d, other slots at half %0d word %0d on the same edge",
                         k, reads[2*k+1], hru_sram_probe::address_edge[2*k + int'(reads[2*k+1])], high, address));
        end
        slots++;
      end else begin
        left_out = k;
      end
    end
    if (slots != 0 && slots != 4)
      fail($sformatf("%0d line store slots read on one edge, expected 0 or 4 (macros %b)", slots, reads));
    if (slots == 4) begin
      for (int i = READ_HISTORY - 1; i > 0; i--)
        read_history[i] = read_history[i-1];
      read_history[0] = '{slot: 3'(left_out), high: high, address: address};
      read_events++;
    end

    if ($countones(writes) > 1)
      fail($sformatf("%0d line SRAM writes on one edge (macros %b)", $countones(writes), writes));
    if ($countones(writes) == 1) begin
      written = 0;
      for (int m = 0; m < 10; m++)
        if (writes[m])
          written = m;
      matched = 0;
      for (int i = 0; i < READ_HISTORY && i < read_events; i++) begin
        last = read_history[i];
        if (int'(last.slot) == written / 2 && last.high == written % 2 && last.address == hru_sram_probe::address_edge[written])
          matched = 1;
      end
      if (!matched)
        fail($sformatf("write to slot %0d half %0d word %0d, which none of the last %0d reads left out",
                       written / 2, written % 2, hru_sram_probe::address_edge[written], READ_HISTORY));
      write_events++;
    end
  endtask

  always @(negedge clk) begin
    bit [9:0] reads;
    bit [9:0] writes;
    bit [9:0] unknown;
    reads   = hru_sram_probe::read_edge;
    writes  = hru_sram_probe::write_edge;
    unknown = hru_sram_probe::unknown_edge;
    hru_sram_probe::read_edge    = '0;
    hru_sram_probe::write_edge   = '0;
    hru_sram_probe::unknown_edge = '0;
    if (monitor_on)
      check_access(reads, writes, unknown);
  end

  // Every macro must have found its slot and half in its instance path.
  task automatic check_macros();
    if (hru_sram_probe::macros_found != 10 || hru_sram_probe::macros_named != 10'h3FF)
      fail($sformatf("%0d line SRAM models, slots and halves found %b, unknown paths:%s",
                     hru_sram_probe::macros_found, hru_sram_probe::macros_named, hru_sram_probe::unnamed));
  endtask

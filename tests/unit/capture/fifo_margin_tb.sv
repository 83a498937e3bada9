// Observation FIFO occupancy across clk_obs phase and rate
`timescale 1ps / 1ps

module fifo_margin_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        pop;
  logic [47:0] data = '0;
  logic [47:0] rd_data;
  logic [3:0]  count;
  logic        empty;
  logic        overflow_event;
  int          phase_ps;
  int          ppm;
  int          start_count;
  int          write_half_ps;
  int          write_max = 0;
  int          read_min = 99;
  int          events = 0;
  int          drops = 0;
  int          flush_min = 99;
  int          flush_max = 0;
  int          flush_edges;
  bit          filling = 1'b0;
  bit          popping = 1'b0;
  logic [3:0]  write_occupancy;

  dpd_obs_fifo dut (
    .wr_clk         (wr_clk),
    .wr_rst_n       (wr_rst_n),
    .obs_in_data    (data),
    .obs_in_valid   (1'b1),
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .flush          (flush),
    .pop            (pop),
    .rd_data        (rd_data),
    .count          (count),
    .empty          (empty),
    .overflow_event (overflow_event)
  );

  // clk_div2 at 531.25 MHz, clk_obs offset by phase_ps and ppm
  always #941 rd_clk = ~rd_clk;

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      phase_ps = 0;
    if (!$value$plusargs("ppm=%d", ppm))
      ppm = 0;
    write_half_ps = 941 - 941 * ppm / 1000000;
    #(phase_ps);
    forever #(write_half_ps) wr_clk = ~wr_clk;
  end

  // Capture unit's pop rule: first pop in the cycle that shows start_count words
  assign pop = popping | (filling & (count >= 4'(start_count)));
  assign write_occupancy = dut.wr_binary - dut.read_at_wr;

  always @(posedge wr_clk) begin
    data <= data + 48'd1;
    if (popping && write_occupancy <= 4'd8 && int'(write_occupancy) > write_max)
      write_max = write_occupancy;
    if (popping && dut.full)
      drops++;
  end

  always @(posedge rd_clk) begin
    if (popping && int'(count) < read_min)
      read_min = count;
    if (overflow_event && (filling || popping))
      events++;
  end

  initial begin
    if (!$value$plusargs("start=%d", start_count))
      start_count = 3;
    #20000;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // Six captures of 600 pops each, started at spread phases of the stream
    for (int k = 0; k < 6; k++) begin
      repeat (40 + 3 * k) @(posedge rd_clk);
      #1 flush = 1'b1;
      @(posedge rd_clk);
      #1 flush = 1'b0;
      filling = 1'b1;

      // Edges from the flush edge to the one that moves the read pointer
      flush_edges = 0;
      while (dut.flushing) begin
        @(posedge rd_clk);
        #1 flush_edges++;
      end
      flush_min = (flush_edges < flush_min) ? flush_edges : flush_min;
      flush_max = (flush_edges > flush_max) ? flush_edges : flush_max;
      while (count < 4'(start_count))
        @(posedge rd_clk);
      @(posedge rd_clk);
      #1 filling = 1'b0;
      popping = 1'b1;
      repeat (600) @(posedge rd_clk);
      #1 popping = 1'b0;
    end

    $display("phase %0d ps, %0d ppm: write side at most %0d words, read side at least %0d, %0d overflow events, %0d drops, pointer moved %0d to %0d edges after the flush edge",
             phase_ps, ppm, write_max, read_min, events, drops, flush_min, flush_max);
    if (write_max <= 7 && read_min >= 2 && events == 0 && drops == 0)
      $display("FIFO MARGIN PASS");
    else
      $display("FIFO MARGIN FAIL");
    $finish;
  end

endmodule

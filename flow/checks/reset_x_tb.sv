// Control outputs after reset, four states

`timescale 1ns/1ps

module reset_x_tb;
  import tcc_pkg::*;

  localparam realtime CORE_PERIOD = 1.067ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime RESET_TIME = 40ns;
  localparam int RESET_CORE_EDGES = 16;
  localparam int RESET_APB_EDGES = 4;
  localparam int CYCLES = 512;

  logic clk;
  logic rst_n;
  logic apb_pclk;
  logic apb_presetn;
  logic rx_lkp_valid;
  logic rx_lkp_ready;
  logic [CONN_W-1:0] rx_lkp_conn;
  logic [SEQ_W-1:0] rx_lkp_seq;
  logic [LEN_W-1:0] rx_lkp_len;
  logic [TAG_W-1:0] rx_lkp_tag;
  logic tx_lkp_valid;
  logic tx_lkp_ready;
  logic [CONN_W-1:0] tx_lkp_conn;
  logic [SEQ_W-1:0] tx_lkp_seq;
  logic [LEN_W-1:0] tx_lkp_len;
  logic [TAG_W-1:0] tx_lkp_tag;
  logic rx_rsp_valid;
  logic rx_rsp_beat;
  logic [TAG_W-1:0] rx_rsp_tag;
  logic [STATUS_W-1:0] rx_rsp_status;
  logic [BEAT_W-1:0] rx_rsp_data;
  logic [SIDE_W-1:0] rx_rsp_side;
  logic tx_rsp_valid;
  logic tx_rsp_beat;
  logic [TAG_W-1:0] tx_rsp_tag;
  logic [STATUS_W-1:0] tx_rsp_status;
  logic [BEAT_W-1:0] tx_rsp_data;
  logic [SIDE_W-1:0] tx_rsp_side;
  logic rx_upd_valid;
  logic rx_upd_ready;
  logic [CONN_W-1:0] rx_upd_conn;
  logic [RSEQ_W-1:0] rx_upd_rec_seq;
  logic [SEQ_W-1:0] rx_upd_next_hdr;
  logic [OFFSET_W-1:0] rx_upd_offset;
  logic [GHASH_W-1:0] rx_upd_ghash;
  logic [FLAGS_W-1:0] rx_upd_flags;
  logic tx_upd_valid;
  logic tx_upd_ready;
  logic [CONN_W-1:0] tx_upd_conn;
  logic [RSEQ_W-1:0] tx_upd_rec_seq;
  logic [SEQ_W-1:0] tx_upd_next_hdr;
  logic [OFFSET_W-1:0] tx_upd_offset;
  logic [GHASH_W-1:0] tx_upd_ghash;
  logic [FLAGS_W-1:0] tx_upd_flags;
  logic rx_pay_valid;
  logic [PAY_W-1:0] rx_pay_data;
  logic [CONN_W-1:0] rx_pay_conn;
  logic [SEQ_W-1:0] rx_pay_seq;
  logic [PAY_BYTES_W-1:0] rx_pay_bytes;
  logic rx_pay_sop;
  logic rx_pay_eop;
  logic ctx_out_valid;
  logic [1:0] ctx_out_type;
  logic [CONN_W-1:0] ctx_out_conn;
  logic ctx_out_dir;
  logic [LINE_W-1:0] ctx_out_line;
  logic [LINK_W-1:0] ctx_out_data;
  logic ctx_out_credit;
  logic ctx_in_valid;
  logic ctx_in_beat;
  logic [CONN_W-1:0] ctx_in_conn;
  logic ctx_in_dir;
  logic [LINE_W-1:0] ctx_in_line;
  logic [LINK_W-1:0] ctx_in_data;
  logic ctx_in_credit;
  logic ctx_link_up;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  tcc_top dut (.*);

  // run the two clocks apart
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3ns;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // count edges in reset
  int core_edges;
  int apb_edges;
  bit in_reset;

  always @(posedge clk) if (in_reset) core_edges++;
  always @(posedge apb_pclk) if (in_reset) apb_edges++;

  // record X on the control outputs
  int x_cycles[string];
  realtime first_x[string];
  int samples;

  function automatic void note(string name, logic [TAG_W-1:0] value);
    if ($isunknown(value)) begin
      if (!x_cycles.exists(name)) begin
        x_cycles[name] = 0;
        first_x[name] = $realtime;
        $display("X %s at %0.3f ns", name, $realtime / 1ns);
      end
      x_cycles[name]++;
    end
  endfunction

  function automatic void sample_core();
    note("rx_lkp_ready", rx_lkp_ready);
    note("tx_lkp_ready", tx_lkp_ready);
    note("rx_upd_ready", rx_upd_ready);
    note("tx_upd_ready", tx_upd_ready);
    note("rx_rsp_valid", rx_rsp_valid);
    note("rx_rsp_beat", rx_rsp_beat);
    note("rx_rsp_tag", rx_rsp_tag);
    note("rx_rsp_status", rx_rsp_status);
    note("tx_rsp_valid", tx_rsp_valid);
    note("tx_rsp_beat", tx_rsp_beat);
    note("tx_rsp_tag", tx_rsp_tag);
    note("tx_rsp_status", tx_rsp_status);
    note("ctx_out_valid", ctx_out_valid);
    note("ctx_in_credit", ctx_in_credit);
    note("ctx_link_up", ctx_link_up);
    samples++;
  endfunction

  function automatic void sample_apb();
    note("apb_pready", apb_pready);
    note("apb_pslverr", apb_pslverr);
  endfunction

  // hold both resets with X on every other input
  initial begin
    in_reset = 1'b1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    {rx_lkp_valid, rx_lkp_conn, rx_lkp_seq, rx_lkp_len, rx_lkp_tag} = 'x;
    {tx_lkp_valid, tx_lkp_conn, tx_lkp_seq, tx_lkp_len, tx_lkp_tag} = 'x;
    {rx_upd_valid, rx_upd_conn, rx_upd_rec_seq, rx_upd_next_hdr, rx_upd_offset, rx_upd_ghash, rx_upd_flags} = 'x;
    {tx_upd_valid, tx_upd_conn, tx_upd_rec_seq, tx_upd_next_hdr, tx_upd_offset, tx_upd_ghash, tx_upd_flags} = 'x;
    {rx_pay_valid, rx_pay_data, rx_pay_conn, rx_pay_seq, rx_pay_bytes, rx_pay_sop, rx_pay_eop} = 'x;
    {ctx_out_credit, ctx_in_valid, ctx_in_beat, ctx_in_conn, ctx_in_dir, ctx_in_line, ctx_in_data} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;
    scan_in = 'x;

    // wait out the shortest reset that the interface allows
    #(RESET_TIME);
    wait (core_edges >= RESET_CORE_EDGES && apb_edges >= RESET_APB_EDGES);
    #0.3ns;
    $display("RESET held %0.3f ns, %0d core and %0d APB edges", $realtime / 1ns, core_edges, apb_edges);
    sample_core();
    sample_apb();
    samples = 0;

    // release with every valid low and the data still X
    in_reset = 1'b0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    {rx_lkp_valid, tx_lkp_valid, rx_upd_valid, tx_upd_valid, rx_pay_valid} = '0;
    {ctx_out_credit, ctx_in_valid, apb_psel, apb_penable} = '0;

    // sample every cycle after the release
    fork
      repeat (CYCLES) @(negedge clk) sample_core();
      forever @(negedge apb_pclk) sample_apb();
    join_any
    disable fork;

    $display("FINAL readies %b %b %b %b, link up %b, credit %b, valids %b %b %b, APB ready %b error %b",
             rx_lkp_ready, tx_lkp_ready, rx_upd_ready, tx_upd_ready, ctx_link_up, ctx_in_credit,
             rx_rsp_valid, tx_rsp_valid, ctx_out_valid, apb_pready, apb_pslverr);
    foreach (x_cycles[name])
      $display("XCOUNT %s %0d first %0.3f ns", name, x_cycles[name], first_x[name] / 1ns);
    $display("RESET_X DONE %0d samples", samples);
    $finish;
  end

endmodule

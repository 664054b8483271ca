// APB register slave

module tcc_top_apb (
  input  logic apb_pclk,
  input  logic rst_n,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // configuration toward the core
  output logic config_request,
  output logic [2:0] config_chain,
  output logic [15:0] config_idle,
  input  logic config_acknowledge,

  // core accesses toward the core
  output logic counter_request,
  output logic [3:0] counter_index,
  output logic counter_clear,
  output logic counter_pop,
  output logic counter_commit,
  input  logic counter_acknowledge,
  input  logic [31:0] counter_value,
  input  logic counter_valid,

  // commit fields, held from the commit write to its acknowledgement
  output logic [23:0] commit_conn,
  output logic [63:0] commit_record,
  output logic [31:0] commit_position,

  // core status
  input  logic core_ready,
  input  logic link_up
);

  localparam logic [31:0] BLOCK_ID = 32'h7CC0_0001;

  logic config_acknowledge_seen;
  logic counter_acknowledge_seen;
  logic core_ready_seen;
  logic link_up_seen;
  logic [9:0] word;
  logic aligned;
  logic is_id;
  logic is_chain;
  logic is_idle;
  logic is_status;
  logic is_counter;
  logic is_clear;
  logic is_queue_read;
  logic is_pop;
  logic is_record_low;
  logic is_record_high;
  logic is_record_position;
  logic is_commit;
  logic listed;
  logic refused;
  logic core_access;
  logic [31:0] local_value;
  logic setup;
  logic start;
  logic waiting;
  logic sent;
  logic [2:0] chain;
  logic [15:0] idle;
  logic dirty;
  logic [31:0] record_low;
  logic [31:0] record_high;
  logic [31:0] record_position;

  tcc_sync #(
    .WIDTH(4)
  ) u_core_sync (
    .clk(apb_pclk),
    .d({link_up, core_ready, counter_acknowledge, config_acknowledge}),
    .q({link_up_seen, core_ready_seen, counter_acknowledge_seen, config_acknowledge_seen})
  );

  // decode the address
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign is_id = aligned && word == 10'd0;
  assign is_chain = aligned && word == 10'd1;
  assign is_idle = aligned && word == 10'd2;
  assign is_status = aligned && word == 10'd3;
  assign is_counter = aligned && word >= 10'd4 && word <= 10'd15;
  assign is_clear = aligned && word == 10'd16;
  assign is_queue_read = aligned && (word == 10'd17 || word == 10'd18);
  assign is_pop = aligned && word == 10'd19;
  assign is_record_low = aligned && word == 10'd20;
  assign is_record_high = aligned && word == 10'd21;
  assign is_record_position = aligned && word == 10'd22;
  assign is_commit = aligned && word == 10'd23;
  assign listed = is_id || is_chain || is_idle || is_status || is_counter || is_clear || is_queue_read || is_pop || is_record_low || is_record_high || is_record_position || is_commit;
  assign refused = !listed || (apb_pwrite && (is_id || is_status || is_counter || is_queue_read));
  assign core_access = ((is_counter || is_queue_read) && !apb_pwrite) || ((is_clear || is_pop || is_commit) && apb_pwrite);

  always_comb begin
    local_value = '0;
    if (is_id) begin
      local_value = BLOCK_ID;
    end
    if (is_chain) begin
      local_value[2:0] = chain;
    end
    if (is_idle) begin
      local_value[15:0] = idle;
    end
    if (is_status) begin
      local_value[1:0] = {link_up_seen, core_ready_seen};
    end
    if (is_record_low) begin
      local_value = record_low;
    end
    if (is_record_high) begin
      local_value = record_high;
    end
    if (is_record_position) begin
      local_value = record_position;
    end
  end

  // Start a transfer in its setup cycle, or in an access cycle that the slave has not
  // answered, because a setup phase that falls in the last cycles of the APB reset is
  // never seen.
  assign setup = apb_psel && !apb_penable;
  assign start = setup || (apb_psel && !apb_pready && !waiting);

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      waiting <= 1'b0;
      sent <= 1'b0;
      counter_request <= 1'b0;
      counter_index <= '0;
      counter_clear <= 1'b0;
      counter_pop <= 1'b0;
      counter_commit <= 1'b0;
    end else begin
      apb_pready <= 1'b0;

      // answer a local register in the first access cycle
      if (start && !core_access) begin
        apb_pready <= 1'b1;
        apb_pslverr <= refused;
        apb_prdata <= (refused || apb_pwrite) ? 32'd0 : local_value;
      end

      // start a counter access, or refuse it while the core is in reset
      if (start && core_access) begin
        waiting <= core_ready_seen;
        sent <= 1'b0;
        apb_pready <= !core_ready_seen;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end

      // end it on a core reset, else send the request and wait for the answer
      if (waiting && !core_ready_seen) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (waiting && counter_request == counter_acknowledge_seen) begin
        if (sent) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= !counter_valid;
          apb_prdata <= (counter_valid && !apb_pwrite) ? counter_value : 32'd0;
        end else begin
          sent <= 1'b1;
          counter_request <= !counter_request;
          counter_index <= apb_paddr[5:2] - 4'd4;
          counter_clear <= is_clear && apb_pwdata[0];
          counter_pop <= is_pop && apb_pwdata[0];
          counter_commit <= is_commit;
        end
      end
    end
  end

  // Write the configuration registers in the transfer's first cycle, where its
  // address and data are already stable, and send them to the core when
  // changed or after a core reset.
  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      chain <= 3'd3;
      idle <= 16'h0100;
      dirty <= 1'b1;
      config_request <= 1'b0;
      config_chain <= 3'd3;
      config_idle <= 16'h0100;
    end else begin
      if (dirty && core_ready_seen && config_request == config_acknowledge_seen) begin
        config_request <= !config_request;
        config_chain <= chain;
        config_idle <= idle;
        dirty <= 1'b0;
      end
      if (start && apb_pwrite && is_chain) begin
        chain <= apb_pwdata[2:0];
        dirty <= 1'b1;
      end
      if (start && apb_pwrite && is_idle) begin
        idle <= apb_pwdata[15:0];
        dirty <= 1'b1;
      end
      if (!core_ready_seen) begin
        dirty <= 1'b1;
      end
    end
  end

  // record number to commit
  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      record_low <= '0;
      record_high <= '0;
      record_position <= '0;
    end else begin
      if (start && apb_pwrite && is_record_low) begin
        record_low <= apb_pwdata;
      end
      if (start && apb_pwrite && is_record_high) begin
        record_high <= apb_pwdata;
      end
      if (start && apb_pwrite && is_record_position) begin
        record_position <= apb_pwdata;
      end
    end
  end

  // Hold a commit's fields from its write until the core has taken it. They
  // have no reset, so that an APB reset during the crossing cannot change
  // them under the core's capture.
  always_ff @(posedge apb_pclk) begin
    if (start && apb_pwrite && is_commit) begin
      commit_conn <= apb_pwdata[23:0];
      commit_record <= {record_high, record_low};
      commit_position <= record_position;
    end
  end

endmodule

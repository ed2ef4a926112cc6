module control_registers
  import fragaria_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_ready,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [15:0] request_wdata,
  input  logic        axi_in_reset,
  output logic        complete,
  output logic [31:0] complete_rdata,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_done,
  input  logic [15:0] reg_rdata,
  input  logic [2:0]  set_in_use,
  input  logic        switch_pending,
  input  logic        writes_pending,
  input  logic        write_drop,
  output logic        enable,
  output logic [2:0]  set_select,
  output logic        switch_request
);

  localparam logic [1:0] CONTROL = 2'd0;
  localparam logic [1:0] SET_SELECT = 2'd1;
  localparam logic [1:0] STATUS = 2'd2;
  localparam logic [1:0] IDENT = 2'd3;

  // count of metal-only changes since release 1.1
  localparam logic [3:0] METAL_REVISION = 4'd1;
  localparam logic [1:0] SAMPLE_RATE = (FRAME_CYCLES == 24) ? 2'd1 : 2'd0;

  logic        take;
  logic        take_local;
  logic        take_bus;
  logic        local_write;
  logic        switch_repeat;
  logic        bus_busy;
  logic        bus_discard;
  logic        bus_done;
  logic        write_dropped;
  logic        done_seen;
  logic [15:0] rdata_seen;
  logic [31:0] local_rdata;

  // take a request once ready and with the register bus idle
  assign take = request & ~complete & ~bus_busy & core_ready & ~axi_in_reset;
  assign take_local = take & (request_address[9:6] == 4'd0);
  assign take_bus = take & (request_address[9:6] != 4'd0);
  assign local_write = take_local & request_write;
  // a write of the set that the pending request names leaves that request,
  // its noted words and its drop rule as they are
  assign switch_repeat = switch_pending & (request_wdata[2:0] == set_select);
  assign switch_request = local_write & (request_address[1:0] == SET_SELECT) & ~switch_repeat;

  // local registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      set_select <= 3'd0;
      write_dropped <= 1'b0;
    end else begin
      if (local_write && request_address[1:0] == CONTROL) begin
        enable <= request_wdata[0];
      end

      if (switch_request) begin
        set_select <= request_wdata[2:0];
      end

      // a drop in the cycle of the clear keeps the bit set
      if (write_drop) begin
        write_dropped <= 1'b1;
      end else if (local_write && request_address[1:0] == STATUS && request_wdata[8]) begin
        write_dropped <= 1'b0;
      end
    end
  end

  always_comb begin
    case (request_address[1:0])
      CONTROL:    local_rdata = {31'd0, enable};
      SET_SELECT: local_rdata = {29'd0, set_select};
      STATUS:     local_rdata = {14'd0, SAMPLE_RATE, METAL_REVISION, 3'd0, write_dropped, 2'd0, writes_pending, switch_pending, 1'b0, set_in_use};
      IDENT:      local_rdata = {16'h5343, 8'(LANES), 8'(ORDERS)};
    endcase
  end

  // register bus, one access at a time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= take_bus;
    end
  end

  always_ff @(posedge clk) begin
    if (take_bus) begin
      reg_write <= request_write;
      reg_addr <= request_address[7:0];
      reg_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= reg_done;
    end
  end

  always_ff @(posedge clk) begin
    rdata_seen <= reg_rdata;
  end

  // a done without an access of ours comes from before a core reset
  assign bus_done = done_seen & bus_busy;

  // an access started before an axi reset is finished and its result dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_busy <= 1'b0;
      bus_discard <= 1'b0;
    end else begin
      if (take_bus) begin
        bus_busy <= 1'b1;
      end else if (bus_done) begin
        bus_busy <= 1'b0;
      end

      if (bus_done) begin
        bus_discard <= 1'b0;
      end else if (axi_in_reset && bus_busy) begin
        bus_discard <= 1'b1;
      end
    end
  end

  // completion flag, held until the request falls
  always_ff @(posedge clk) begin
    if (!reset_n || axi_in_reset || !request) begin
      complete <= 1'b0;
    end else if (take_local || (bus_done && !bus_discard)) begin
      complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_local) begin
      complete_rdata <= request_write ? 32'd0 : local_rdata;
    end else if (bus_done) begin
      complete_rdata <= {16'd0, rdata_seen};
    end
  end

endmodule

module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_IN_RESET = 8;
  localparam int IDLE_CYCLES = 100;
  localparam logic [29:0] LINE_ADDRESS = {1'b0, 5'd1, 16'd2, 8'd3};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic ingress_valid = 1'b0;
  logic [511:0] ingress_data = 'x;
  logic [63:0] ingress_sideband = 'x;
  logic config_response_ready = 1'b1;
  logic read_request_valid = 1'b0;
  logic [47:0] read_request_data = 'x;
  logic read_response_ready = 1'b1;
  logic consumer_update_valid = 1'b0;
  logic [31:0] consumer_update_data = 'x;
  logic writeback_credit = 1'b0;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 'x;

  wire ingress_ready;
  wire config_response_valid;
  wire [63:0] config_response_data;
  wire read_request_ready;
  wire read_response_valid;
  wire [511:0] read_response_data;
  wire [17:0] read_response_tag;
  wire [1:0] read_response_status;
  wire consumer_update_ready;
  wire writeback_valid;
  wire [511:0] writeback_data;
  wire [39:0] writeback_address;
  wire writeback_error;
  wire writeback_restart;
  wire [7:0] scan_out;

  crieff_rbc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_sideband(ingress_sideband),
    .config_response_valid(config_response_valid),
    .config_response_ready(config_response_ready),
    .config_response_data(config_response_data),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_data(read_request_data),
    .read_response_valid(read_response_valid),
    .read_response_ready(read_response_ready),
    .read_response_data(read_response_data),
    .read_response_tag(read_response_tag),
    .read_response_status(read_response_status),
    .consumer_update_valid(consumer_update_valid),
    .consumer_update_ready(consumer_update_ready),
    .consumer_update_data(consumer_update_data),
    .writeback_valid(writeback_valid),
    .writeback_data(writeback_data),
    .writeback_address(writeback_address),
    .writeback_error(writeback_error),
    .writeback_restart(writeback_restart),
    .writeback_credit(writeback_credit),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // control outputs, checked after every rising edge once the reset has reached them
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;

  always @(negedge clk)
    if (checking) begin
      checked++;
      check("ingress_ready", ingress_ready);
      check("config_response_valid", config_response_valid);
      check("read_request_ready", read_request_ready);
      check("read_response_valid", read_response_valid);
      check("read_response_status[0]", read_response_status[0]);
      check("read_response_status[1]", read_response_status[1]);
      check("consumer_update_ready", consumer_update_ready);
      check("writeback_valid", writeback_valid);
      check("writeback_restart", writeback_restart);
    end

  bit responded = 1'b0;

  always @(negedge clk)
    if (checking && !responded && read_response_valid === 1'b1) begin
      responded = 1'b1;
      $display("first read response in cycle %0d, status %b", checked, read_response_status);
    end

  int unknown_cycles [string];
  int first_cycle [string];
  int last_cycle [string];

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_cycle[name] = checked;
      end
      unknown_cycles[name]++;
      last_cycle[name] = checked;
    end
  endfunction

  // one transfer on a valid/ready port: data are unknown except while valid is high
  task automatic ingress(input logic [511:0] data, input logic [63:0] sideband);
    @(posedge clk);
    #1;
    ingress_valid = 1'b1;
    ingress_data = data;
    ingress_sideband = sideband;
    do @(posedge clk); while (!ingress_ready);
    #1;
    ingress_valid = 1'b0;
    ingress_data = 'x;
    ingress_sideband = 'x;
  endtask

  task automatic read_request(input logic [47:0] data);
    @(posedge clk);
    #1;
    read_request_valid = 1'b1;
    read_request_data = data;
    do @(posedge clk); while (!read_request_ready);
    #1;
    read_request_valid = 1'b0;
    read_request_data = 'x;
  endtask

  task automatic consumer_update(input logic [31:0] data);
    @(posedge clk);
    #1;
    consumer_update_valid = 1'b1;
    consumer_update_data = data;
    do @(posedge clk); while (!consumer_update_ready);
    #1;
    consumer_update_valid = 1'b0;
    consumer_update_data = 'x;
  endtask

  initial begin
    repeat (RESET_CYCLES - CHECKED_IN_RESET) @(posedge clk);
    checking = 1'b1;
    repeat (CHECKED_IN_RESET) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // credits once the restart has ended, as the receiver grants them
    wait (writeback_restart === 1'b0);
    repeat (16) begin
      @(posedge clk);
      #1;
      writeback_credit = 1'b1;
      @(posedge clk);
      #1;
      writeback_credit = 1'b0;
    end

    // a register read, a line, a read of it and the release of its slot
    ingress({435'd0, 1'b0, 12'h088, 64'd0}, 64'd1 << 30);
    ingress({16{32'h5a5a_0f0f}}, {34'd0, LINE_ADDRESS});
    read_request({18'd5, LINE_ADDRESS});
    consumer_update({1'b0, 9'd4, 1'b0, 5'd1, 16'd2});
    repeat (IDLE_CYCLES) @(posedge clk);

    // cycles count from the first checked one, the reset being released after cycle CHECKED_IN_RESET
    foreach (unknown_cycles[name])
      $display("%s unknown in %0d cycles, from cycle %0d to %0d", name, unknown_cycles[name], first_cycle[name],
               last_cycle[name]);
    $display("xprop: %0d cycles checked, %0d unknown control output values", checked, unknown);
    if (unknown != 0)
      $error("xprop: control outputs were unknown after reset");
    $finish;
  end

endmodule

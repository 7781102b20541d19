// AHB-Lite master and interconnect model for par

`timescale 1ns/1ps

module par_tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef enum logic [1:0] {
    TARGET_NONE,
    TARGET_BLOCK,
    TARGET_OTHER
  } target_t;

  int     errors = 0;
  int     timeout_cycles = 4000;
  int     wait_percent = 25;
  int     last_wait = 0;
  int     longest_wait = 0;
  longint transfers = 0;
  longint idle_transfers = 0;
  longint other_transfers = 0;
  longint other_wait_cycles = 0;
  longint held_cycles = 0;
  bit     abort = 1'b0;
  event   block_accepted;

  // Requests from the tests, each answered under its ticket
  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          ticket;
  } request_t;

  request_t    requests [$];
  logic [32:0] results [int];
  int          next_ticket = 0;
  event        result_event;

  // Select of the other slave, which the decoder drives beside hsel
  logic    other_sel = 1'b0;
  logic    other_ready = 1'b1;
  target_t data_target = TARGET_NONE;

  // Return hready from the slave that owns the data phase, as the interconnect's multiplexer does
  assign hready = (data_target == TARGET_BLOCK) ? hreadyout : (data_target == TARGET_OTHER) ? other_ready : 1'b1;

  // Inputs as sampled at the last clock edge
  logic        sampled_ready = 1'b1;
  logic        sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;

  // Share of the other slave's data-phase cycles with hready low, capped so that its transfers end
  initial begin
    void'($value$plusargs("ahb_wait_percent=%d", wait_percent));
    if (wait_percent > 90) wait_percent = 90;
    if (wait_percent < 0) wait_percent = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Register the data-phase select, and draw the other slave's wait states
  always @(posedge hclk) begin
    sampled_ready = hready;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
    if (abort) begin
      data_target <= TARGET_NONE;
      other_ready <= 1'b1;
    end else if (hready) begin
      data_target <= hsel ? TARGET_BLOCK : (other_sel ? TARGET_OTHER : TARGET_NONE);
      other_ready <= !(other_sel && htrans[1]) || (($urandom % 100) >= wait_percent);
    end else if (data_target == TARGET_OTHER) begin
      other_ready <= ($urandom % 100) >= wait_percent;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Drop the bus at once, as a fabric reset does
  function automatic void idle();
    hsel = 1'b0;
    other_sel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endfunction

  // Drive away from the edges and read what the edge sampled, so the bus never races the slave's flops
  task automatic settle();
    #0.1;
  endtask

  // Bus state as the master sees it
  target_t  address_target = TARGET_NONE;
  bit       address_nonseq = 1'b0;
  bit       address_fresh = 1'b0;
  bit       address_has_request = 1'b0;
  request_t address_request;
  int       address_cycles = 0;
  target_t  data_phase = TARGET_NONE;
  bit       data_nonseq = 1'b0;
  bit       data_has_request = 1'b0;
  request_t data_request;
  int       data_cycles = 0;
  bit       error_first = 1'b0;

  function automatic void answer(input int ticket, input logic error, input logic [31:0] rdata);
    results[ticket] = {error, rdata};
    ->result_event;
  endfunction

  function automatic void present_request();
    address_request = requests.pop_front();
    address_has_request = 1'b1;
    address_target = TARGET_BLOCK;
    address_nonseq = 1'b1;
    address_cycles = 0;
    other_sel = 1'b0;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address_request.address;
    hwrite = address_request.write;
    hsize = address_request.size;
  endfunction

  // Fill a free address phase: a request, else traffic to another slave or an IDLE transfer
  function automatic void present_next();
    int choice;
    address_has_request = 1'b0;
    address_cycles = 0;
    address_fresh = 1'b1;
    if (requests.size() != 0) begin
      present_request();
      return;
    end
    choice = (wait_percent > 0) ? int'($urandom % 8) : 7;
    hsel = 1'b0;
    other_sel = 1'b0;
    htrans = IDLE;
    haddr = 16'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'd2;
    address_nonseq = 1'b0;
    if (choice < 5) begin
      other_sel = 1'b1;
      htrans = NONSEQ;
      address_target = TARGET_OTHER;
      address_nonseq = 1'b1;
    end else if (choice == 5) begin
      hsel = 1'b1;
      hsize = 3'($urandom);
      address_target = TARGET_BLOCK;
    end else begin
      address_target = TARGET_NONE;
    end
  endfunction

  function automatic void drop_all();
    if (address_has_request) answer(address_request.ticket, 1'b0, '0);
    if (data_has_request) answer(data_request.ticket, 1'b0, '0);
    address_has_request = 1'b0;
    data_has_request = 1'b0;
    address_target = TARGET_NONE;
    address_nonseq = 1'b0;
    address_fresh = 1'b0;
    data_phase = TARGET_NONE;
    idle();
  endfunction

  // Check the block's data phase at the edge just sampled, and answer a request that it ends
  function automatic void block_data_phase();
    logic [15:0] address;
    address = data_request.address;
    data_cycles++;
    if ($isunknown({sampled_ready, sampled_resp})) fail($sformatf("unknown hreadyout or hresp at %h", address));
    if (!data_nonseq) begin
      if (!sampled_ready || sampled_resp) fail("IDLE transfer to the block did not get a zero-wait OKAY");
      return;
    end
    if (!sampled_ready && sampled_resp) error_first = 1'b1;
    else if (error_first && !sampled_resp) fail($sformatf("AHB ERROR response at %h withdrawn", address));
    if (!sampled_ready) begin
      if (data_cycles > timeout_cycles) begin
        fail($sformatf("AHB data phase at %h never completed", address));
        drop_all();
      end
      return;
    end
    last_wait = data_cycles;
    if (data_cycles > longest_wait) longest_wait = data_cycles;
    transfers++;
    if (sampled_resp && !error_first) fail($sformatf("AHB ERROR response at %h lasted one cycle", address));
    if (!data_request.write && !sampled_resp && $isunknown(sampled_rdata)) begin
      fail($sformatf("unknown read data at %h", address));
    end
    answer(data_request.ticket, sampled_resp, sampled_rdata);
    data_has_request = 1'b0;
  endfunction

  // One process runs the bus: after each edge it ends data phases and starts address phases, and
  // at each falling edge it puts a new request in place of an address phase not yet sampled
  initial begin : bus
    forever begin
      @(posedge hclk);
      settle();
      if (abort) begin
        drop_all();
      end else begin
        if (data_phase == TARGET_BLOCK) block_data_phase();
        else if (data_phase == TARGET_OTHER && !sampled_ready) other_wait_cycles++;

        if (sampled_ready) begin
          // The address phase moves into its data phase
          data_phase = address_target;
          data_nonseq = address_nonseq;
          data_has_request = address_has_request;
          data_request = address_request;
          data_cycles = 0;
          error_first = 1'b0;
          if (address_target == TARGET_BLOCK && address_nonseq) ->block_accepted;
          if (address_target == TARGET_BLOCK && !address_nonseq) idle_transfers++;
          if (address_target == TARGET_OTHER) other_transfers++;
          hwdata = (data_has_request && data_request.write) ? data_request.wdata : $urandom;
          present_next();
        end else begin
          // A waited address phase is held, but an IDLE one may turn into a request
          address_fresh = 1'b0;
          address_cycles++;
          if (address_target == TARGET_BLOCK && address_nonseq && data_phase == TARGET_OTHER) held_cycles++;
          if (!address_nonseq && requests.size() != 0) present_request();
          if (address_cycles > timeout_cycles) begin
            fail($sformatf("AHB address phase at %h never accepted", haddr));
            drop_all();
          end
        end
      end

      @(negedge hclk);
      if (abort) begin
        drop_all();
      end else if (requests.size() != 0 && !address_has_request && (address_fresh || !address_nonseq)) begin
        present_request();
      end
    end
  end

  // Queue a request and return its ticket, so that several requests can follow back to back
  function automatic int post(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size);
    request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.ticket = next_ticket++;
    requests.push_back(request);
    return request.ticket;
  endfunction

  task automatic collect(input int ticket, output logic [31:0] rdata, output logic error);
    logic [32:0] result;
    while (!results.exists(ticket)) @(result_event);
    result = results[ticket];
    results.delete(ticket);
    error = result[32];
    rdata = result[31:0];
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output logic error);
    collect(post(write, address, wdata, size), rdata, error);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    access(1'b1, address, data, 3'd2, rdata, error);
    if (error) fail($sformatf("AHB write of %h to %h got ERROR", data, address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, '0, 3'd2, data, error);
    if (error) fail($sformatf("AHB read of %h got ERROR", address));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    access(write, address, 32'h5A5A_A5A5, size, rdata, error);
    if (!abort && !error) fail($sformatf("AHB %s at %h size %0d got OKAY, expected ERROR",
                                        write ? "write" : "read", address, size));
  endtask

endmodule

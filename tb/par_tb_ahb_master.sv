// AHB-Lite master model for par

`timescale 1ns/1ps

module par_tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int     errors = 0;
  int     timeout_cycles = 4000;
  int     last_wait = 0;
  int     longest_wait = 0;
  longint transfers = 0;
  bit     abort = 1'b0;

  // Inputs as sampled at the last clock edge
  logic        sampled_ready = 1'b1;
  logic        sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;

  always @(posedge hclk) begin
    sampled_ready = hreadyout;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Drop the bus at once, as a fabric reset does
  function automatic void idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endfunction

  // Drive away from the edges and read what the edge sampled, so the bus never races the slave's flops
  task automatic settle();
    #0.1;
  endtask

  // One transfer, started in the cycle after a fabric clock edge and ended after the edge that completes it
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error);
    int cycles;
    bit error_first;
    rdata = '0;
    error = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;

    // Address phase
    cycles = 0;
    do begin
      @(posedge hclk);
      settle();
      if (abort) return;
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("AHB address phase at %h never accepted", address));
        idle();
        return;
      end
    end while (!sampled_ready);

    // Data phase
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write) hwdata = wdata;
    cycles = 0;
    error_first = 1'b0;
    do begin
      @(posedge hclk);
      settle();
      if (abort) return;
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("AHB data phase at %h never completed", address));
        return;
      end
      if ($isunknown({sampled_ready, sampled_resp})) fail($sformatf("unknown hreadyout or hresp at %h", address));
      if (!sampled_ready && sampled_resp) error_first = 1'b1;
      else if (error_first && !sampled_resp) fail($sformatf("AHB ERROR response at %h withdrawn", address));
    end while (!sampled_ready);
    last_wait = cycles;
    if (cycles > longest_wait) longest_wait = cycles;
    transfers++;
    error = sampled_resp;
    if (sampled_resp && !error_first) fail($sformatf("AHB ERROR response at %h lasted one cycle", address));
    rdata = sampled_rdata;
    if (!write && !sampled_resp && $isunknown(sampled_rdata)) fail($sformatf("unknown read data at %h", address));
  endtask

  // Requests from the tests, served one at a time by a single transfer process
  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
  } request_t;

  request_t    requests [$];
  logic [32:0] results [$];
  event        request_event;
  event        result_event;

  initial begin : server
    request_t request;
    logic [31:0] rdata;
    logic error;
    forever begin
      while (requests.size() == 0) @(request_event);
      request = requests.pop_front();
      transfer(request.write, request.address, request.wdata, request.size, rdata, error);
      results.push_back({error, rdata});
      ->result_event;
    end
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output logic error);
    request_t request;
    logic [32:0] result;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    requests.push_back(request);
    ->request_event;
    while (results.size() == 0) @(result_event);
    result = results.pop_front();
    error = result[32];
    rdata = result[31:0];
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

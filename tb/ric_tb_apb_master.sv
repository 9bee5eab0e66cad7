// APB requests from the bench classes, carried out on the pins by the top module
`timescale 1ns/1ps
class ric_tb_apb_master;
  virtual ric_tb_if vif;
  int wait_limit;
  int accesses;

  // request, taken by the pin driver at the first rising edge of pclk after it
  bit requested;
  real request_time;
  bit write;
  logic [11:0] address;
  logic [31:0] data;

  // answer
  bit completed;
  real completion_time;
  real setup_time;
  logic [31:0] read_data;
  bit error;
  int waits;
  int outcome;

  function new(virtual ric_tb_if bus);
    vif = bus;
    wait_limit = 400;
    accesses = 0;
    requested = 0;
    completed = 0;
    setup_time = 0.0;
    completion_time = 0.0;
  endfunction

  // called by the pin driver when the access has ended
  function void finish(real setup, logic [31:0] value, bit slave_error, int wait_count, int result);
    setup_time = setup;
    read_data = value;
    error = slave_error;
    waits = wait_count;
    outcome = result;
    completion_time = $realtime;
    completed = 1;
    accesses++;
  endfunction

  // The setup phase starts at the next rising edge of pclk. An access in flight when presetn falls
  // is dropped at once, as a master in reset would.
  task access(input bit write_access, input logic [11:0] access_address, input logic [31:0] write_data,
              output logic [31:0] value, output bit slave_error, output int wait_count, output int result);
    write = write_access;
    address = access_address;
    data = write_data;
    completed = 0;
    request_time = $realtime;
    requested = 1;
    while (!completed)
      @(posedge vif.pclk or negedge vif.presetn);
    value = read_data;
    slave_error = error;
    wait_count = waits;
    result = outcome;
  endtask
endclass

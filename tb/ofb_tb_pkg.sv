// Testbench types and classes
`timescale 1ns / 1ps

package ofb_tb_pkg;

  typedef struct {
    logic [255:0] data;
    logic [15:0]  queue;
    logic [24:0]  offset;
    logic [5:0]   bytes;
    logic         last;
    logic         fault;
    logic         poison;
    int           serial;
    int           port;
    longint       sent;
    int           index;
    int           corrected;
    bit           damaged;
    bit           misdirected;
  } flit_t;

  longint bench_cycle;
  string  bench_test;

  // Report the first failure and stop
  function automatic void bench_fail(string message);
    $display("[%0d] %s: ERROR %s", bench_cycle, bench_test, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  `include "ofb_random.svh"
  `include "ofb_context.svh"
  `include "ofb_model.svh"

endpackage

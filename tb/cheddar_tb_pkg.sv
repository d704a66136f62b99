// Bench classes: checker report, end-to-end streams, DUT predictor and peer MAC
`timescale 1ns / 1ps
package cheddar_tb_pkg;
  import mac_model_pkg::*;

  localparam int ORIGIN_HOST = 1;
  localparam int ORIGIN_PEER = 2;

  longint now_cycle;
  bit trace;
  int error_count;
  string first_error;

  // The first failure is printed before $error, which may end the run
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = $sformatf("cycle %0d: %s", now_cycle, message);
      $display("BENCH FAIL: %s", first_error);
    end
    if (error_count <= 20) $error("cycle %0d: %s", now_cycle, message);
  endfunction

`include "tb_frames.svh"

  // In-order delivery of one direction; loss and repeats only across resets
  class stream_checker;
    string name;
    int offered;
    int last;
    int lossy_upto;
    int rewind_from;
    int delivered;
    int skipped;
    int repeated;
    int highest;

    function new(string stream_name);
      name = stream_name;
      offered = 0;
      last = -1;
      lossy_upto = -1;
      rewind_from = -1;
      delivered = 0;
      skipped = 0;
      repeated = 0;
      highest = -1;
    endfunction

    // What a reset allows: everything handed over so far may be lost, and a
    // fresh receiver may deliver again from oldest_resendable.
    function void reset_event(int oldest_resendable, bit lossy);
      if (lossy) lossy_upto = offered - 1;
      if (oldest_resendable >= 0 && oldest_resendable <= last) rewind_from = oldest_resendable;
    endfunction

    function void deliver(int id);
      if (id < 0 || id >= offered) begin
        fail($sformatf("%s: delivered subframe %0d was never offered", name, id));
      end else if (id == last + 1) begin
        last = id;
      end else if (id > last + 1) begin
        if (id - 1 > lossy_upto)
          fail($sformatf("%s: subframe %0d delivered after %0d, subframes lost without a reset", name, id, last));
        skipped += id - last - 1;
        last = id;
      end else if (rewind_from >= 0 && id >= rewind_from) begin
        last = id;
      end else begin
        fail($sformatf("%s: subframe %0d delivered out of order or twice (last %0d)", name, id, last));
      end
      rewind_from = -1;
      delivered++;
      if (id <= highest) repeated++;
      else highest = id;
    endfunction

    function bit complete();
      return last == offered - 1 || lossy_upto >= offered - 1 && last <= lossy_upto;
    endfunction
  endclass

  class host_subframe;
    int id;
    int seq;
    int beats;
    longint beat_time[DATA_BEATS];
  endclass

  typedef struct {
    int seq;
    int id;
    int frame;
  } release_t;

  typedef struct {
    longint end_time;
    int low;
    bit sync;
    bit ready_held;
  } owed_ack_t;

`include "tb_predictor.svh"
`include "tb_peer.svh"

endpackage

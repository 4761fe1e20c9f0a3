`timescale 1ns / 1ps
// Applies the generator's patterns through the scan chains and prints what comes out
module atpg_check_tb;

  import atpg_check_setup::*;

  logic [CLOCKS-1:0]  clock;
  logic               scan_en;
  logic [WIDTH-1:0]   scan_in;
  logic [INPUTS-1:0]  inputs;
  wire  [WIDTH-1:0]   scan_out;
  wire  [OUTPUTS-1:0] outputs;

  atpg_check_design u_design (
    .clock   (clock),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .inputs  (inputs),
    .scan_out(scan_out),
    .outputs (outputs)
  );

  function automatic string text_of(input logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  function automatic string scan_text();
    string text;
    text = "";
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      text = {text, text_of(scan_out[bit_index])};
    end
    return text;
  endfunction

  function automatic string output_text();
    string text;
    text = "";
    for (int bit_index = 0; bit_index < OUTPUT_COUNT; bit_index++) begin
      text = {text, text_of(outputs[bit_index])};
    end
    return text;
  endfunction

  // A 10 ns shift cycle: scan_in bits at 1 ns, scan_out sampled at 4 ns, the
  // rising edge of every clock at 5 ns and the falling edge at 10 ns. The
  // SRAMs' read data goes back to unknown 1 ns after the edge, as the
  // generator assumes in a shift.
  task automatic shift_cycle(input string bits, input int segment, input int cycle, input bit record);
    #1;
    scan_en = 1'b1;
    inputs = SHIFT_INPUTS;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      scan_in[bit_index] = bits[bit_index] == "1" ? 1'b1 : bits[bit_index] == "0" ? 1'b0 : 1'bx;
    end
    #3;
    if (record) begin
      $display("scan %0d %0d %s", segment, cycle, scan_text());
    end
    #1;
    clock = '1;
    #1;
    u_design.clear_reads();
    #4;
    clock = '0;
  endtask

  // Outputs are read before the first pulse, the SRAMs' read data before
  // every later one, and only the named clock pulses
  task automatic capture(input string values, input int segment, input int domain, input int pulses);
    #1;
    scan_en = 1'b0;
    scan_in = '0;
    for (int bit_index = 0; bit_index < INPUT_COUNT; bit_index++) begin
      inputs[bit_index] = values[bit_index] == "1";
    end
    #3;
    $display("outputs %0d %s", segment, output_text());
    #1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (pulse > 0) begin
        #5;
      end
      if (pulse > 0) begin
        u_design.show_reads(segment, pulse);
      end
      clock[domain] = 1'b1;
      #5;
      clock[domain] = 1'b0;
    end

    // The generator takes the read data as unknown from the first shift edge
    // on, although the SRAM still holds the last read there
    u_design.clear_reads();
  endtask

  initial begin
    int    file;
    int    count;
    int    run;
    int    fault;
    int    pulses;
    int    domain;
    int    cycle;
    int    runs;
    int    segment;
    string word;
    string bits;

    clock = '0;
    scan_en = 1'b1;
    scan_in = '0;
    inputs = SHIFT_INPUTS;
    runs = 0;
    file = $fopen(STIMULUS, "r");
    if (file == 0) begin
      $fatal(1, "ATPG BENCH: cannot read %s", STIMULUS);
    end

    // A run holds one fault, or none, and the patterns that it applies in turn
    while ($fscanf(file, "%s", word) == 1) begin
      if (word != "run") begin
        $fatal(1, "ATPG BENCH: expected a run, found '%s'", word);
      end
      count = $fscanf(file, "%d %d", run, fault);
      if (count != 2) begin
        $fatal(1, "ATPG BENCH: a run line holds %0d fields", count);
      end
      segment = -1;
      forever begin
        count = $fscanf(file, "%s", word);
        if (count != 1 || word == "end") begin
          break;
        end
        if (word == "segment") begin
          count = $fscanf(file, "%d %d %d", segment, pulses, domain);
          cycle = 0;
          continue;
        end
        count = $fscanf(file, "%s", bits);
        if (word == "clear") begin
          u_design.clear_memories();
        end else if (word == "inject") begin
          u_design.set_fault(fault, 1'b1);
        end else if (word == "load") begin
          shift_cycle(bits, segment, 0, 1'b0);
        end else if (word == "capture") begin
          capture(bits, segment, domain, pulses);
        end else if (word == "unload") begin
          shift_cycle(bits, segment, cycle, 1'b1);
          cycle++;
        end else begin
          $fatal(1, "ATPG BENCH: unknown step '%s' in run %0d", word, run);
        end
      end
      if (word != "end") begin
        $fatal(1, "ATPG BENCH: run %0d ends early", run);
      end
      if (fault >= 0) begin
        u_design.set_fault(fault, 1'b0);
      end
      $display("done %0d", run);
      runs++;
    end
    $fclose(file);
    $display("ATPG BENCH END %0d runs", runs);
    $finish;
  end

endmodule

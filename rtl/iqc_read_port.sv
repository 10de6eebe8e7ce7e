// ============================================================================
// iqc_read_port.sv  Symbol macro with read register and tone selects
// ============================================================================

module iqc_read_port #(
  parameter bit UPPER = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Write side
  input  logic         write_request,
  input  logic         write_through,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  // Read side
  input  logic         read_request,
  input  logic         read_mirror,
  input  logic [7:0]   forward_word,
  input  logic [7:0]   mirror_word,

  // Tone selects
  input  logic         forward_enable,
  input  logic [2:0]   forward_index,
  input  logic         mirror_enable,
  input  logic [2:0]   mirror_index,

  output logic         writing,
  output logic [95:0]  boundary_tones,
  output logic [31:0]  forward_tone,
  output logic [31:0]  mirror_tone
);

  // --------------------------------------------------------------------------
  // Macro control
  // --------------------------------------------------------------------------
  logic       access;
  logic       write;
  logic [7:0] address;
  logic       capture;
  logic       through;

  always_ff @(posedge clk) begin
    if (reset) begin
      access  <= 1'b0;
      write   <= 1'b0;
      capture <= 1'b0;
      through <= 1'b0;
    end
    else begin
      access  <= write_request | read_request;
      write   <= write_request;
      capture <= access & ~write;
      through <= UPPER & write_request & write_through;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      address <= write_address;
    end
    else if (read_mirror) begin
      address <= mirror_word;
    end
    else begin
      address <= forward_word;
    end
  end

  assign writing = access & write;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [255:0] macro_data;

  iqc_sram_256x256 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (access),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------
  // The macro output is valid only in the cycle after a read. The last word
  // of a symbol is captured from the write data at the edge that writes it.
  logic         read_clk;
  logic [255:0] read_data;

  iqc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture | through),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (through) begin
      read_data <= write_data;
    end
    else begin
      read_data <= macro_data;
    end
  end

  // Boundary tones 0 to 2 of a lower half or 5 to 7 of an upper half
  assign boundary_tones = UPPER ? read_data[255:160] : read_data[95:0];

  // --------------------------------------------------------------------------
  // Tone selects
  // --------------------------------------------------------------------------
  logic forward_clk;
  logic mirror_clk;

  iqc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  iqc_clock_gate u_mirror_gate (
    .clk         (clk),
    .enable      (mirror_enable),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  // The port's own copy of the scheduler's tone indexes, loaded at the edge
  // that loads the enables, so the tone registers see them one cycle later
  // as before. Synthesis maps them before flattening, so that they are not
  // merged back into one register that drives all eight ports.
  logic [2:0] forward_select;
  logic [2:0] mirror_select;

  always_ff @(posedge clk) begin
    forward_select <= forward_index;
    mirror_select  <= mirror_index;
  end

  always_ff @(posedge forward_clk) begin
    forward_tone <= read_data[32*forward_select +: 32];
  end

  always_ff @(posedge mirror_clk) begin
    mirror_tone <= read_data[32*mirror_select +: 32];
  end

endmodule

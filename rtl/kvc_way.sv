// S2 decision of a slice: key compares, version compare and hit per way
//
// Each way is seen as the SRAM word read at S1 unless the write buffer has an
// older kept SET that writes the way (writer) or clears it (clearer), in which
// case that entry stands in for the SRAM word. A SET is kept when its key is
// held nowhere in this view or when its version is newer than the held one.
module kvc_way
  import kvc_pkg::*;
(
  input  logic                      request_write,
  input  logic                      request_lookup,
  input  logic [KEY_W-1:0]          request_key,
  input  logic [VERSION_W-1:0]      request_version,
  input  logic                      request_way,
  input  logic [LEN_W-1:0]          request_len,

  input  logic [1:0][KEY_W-1:0]     stored_key,
  input  logic [1:0]                stored_valid,
  input  logic [1:0][VERSION_W-1:0] stored_version,
  input  logic [1:0][LEN_W-1:0]     stored_len,

  input  logic [1:0]                writer,
  input  logic [1:0]                writer_key_equal,
  input  logic [1:0]                writer_newer,
  input  logic [1:0][VERSION_W-1:0] writer_version,
  input  logic [1:0][LEN_W-1:0]     writer_len,
  input  logic [1:0]                clearer,

  output logic                      keep,
  output logic                      clear_other,
  output logic [1:0]                held,
  output logic [1:0]                hit,
  output logic [VERSION_W-1:0]      result_version,
  output logic [LEN_W-1:0]          result_len
);

  logic [1:0]                stored_match;
  logic [1:0][VERSION_W-1:0] view_version;
  logic [1:0][LEN_W-1:0]     view_len;
  logic [1:0]                stored_newer;
  logic [1:0]                newer;
  logic [1:0]                blocks;
  logic [1:0]                report;
  logic                      other_held;

  // Serial-number compare, a distance of 1 to 0x7FFF is newer
  function automatic logic is_newer(logic [VERSION_W-1:0] version, logic [VERSION_W-1:0] reference);
    logic [VERSION_W-1:0] distance;
    distance = version - reference;
    return (distance != '0) && !distance[VERSION_W-1];
  endfunction

  for (genvar w = 0; w < 2; w++) begin : g_way

    // View of the way
    assign stored_match[w] = stored_valid[w] && (stored_key[w] == request_key);
    assign view_version[w] = writer[w] ? writer_version[w] : stored_version[w];
    assign view_len[w] = writer[w] ? writer_len[w] : stored_len[w];
    assign held[w] = writer[w] ? writer_key_equal[w] : (!clearer[w] && stored_match[w]);

    // Version compare, against the writer's version taken at S1 when there is one
    assign stored_newer[w] = is_newer(request_version, stored_version[w]);
    assign newer[w] = writer[w] ? writer_newer[w] : stored_newer[w];
    assign blocks[w] = held[w] && !newer[w];

    // GET hit, only on the SRAM word itself
    assign hit[w] = request_lookup && !writer[w] && !clearer[w] && stored_match[w];

    // Way whose version and len are reported
    assign report[w] = hit[w] || (request_write && !keep && held[w]);

  end

  // Keep decision
  assign keep = request_write && !blocks[0] && !blocks[1];
  assign other_held = request_way ? held[0] : held[1];
  assign clear_other = keep && other_held;

  // Version and len of the response
  always_comb begin
    result_version = '0;
    result_len = '0;
    if (keep) begin
      result_version = request_version;
      result_len = request_len;
    end else begin
      for (int w = 0; w < 2; w++) begin
        result_version |= view_version[w] & {VERSION_W{report[w]}};
        result_len |= view_len[w] & {LEN_W{report[w]}};
      end
    end
  end

endmodule

// Agreement of two delineated words in the fields that the delineator keeps equal.
package s1_gate_words_pkg;

  import delineated_pkg::*;

  // Pieces agree in every field while their own valid bit is high, and the first start's kind in every word
  function automatic logic words_agree(delineated_word_t a, delineated_word_t b);
    logic agree;
    agree = {a.data, a.port, a.last_word, a.count, a.phase, a.open_length, a.chunk_at_end, a.chunk_first,
             a.chunk_last, a.chunk_length, a.fill_before}
            == {b.data, b.port, b.last_word, b.count, b.phase, b.open_length, b.chunk_at_end, b.chunk_first,
                b.chunk_last, b.chunk_length, b.fill_before};
    for (int s = 0; s < 4; s++) begin
      agree &= a.pieces[s].valid == b.pieces[s].valid;
      agree &= s != 2 || a.pieces[s].header == b.pieces[s].header;
      if (a.pieces[s].valid) begin
        agree &= a.pieces[s] == b.pieces[s];
      end
    end
    return agree;
  endfunction

endpackage

// =============================================================================
// sfdec_tb_pkg.sv : codes, superframes and random numbers of the testbench
// =============================================================================

package sfdec_tb_pkg;

  // A stored byte: bit 8 is the erasure flag
  typedef logic [8:0] sym_t;

  // One codeword: byte k is the coefficient of x^(119-k)
  typedef logic [7:0] cw_t [120];
  typedef bit         flags_t [120];

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // The stimulus draws from its own generator, so every simulator and every
  // start state sees the same traffic for one seed.
  class rng_t;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [7:0] byte_nonzero();
      return 8'(range(1, 255));
    endfunction
  endclass

  // One logical frame as sent on the link, and how it is sent
  class frame_t;
    sym_t bytes [$];
    bit   drain_before;    // wait for the stream to empty before its CIF
  endclass

  // Expected output of one superframe
  class expect_t;
    int         subch;
    int         size;
    bit         uncorrectable;
    logic [7:0] data [$];
    longint     formed_cycle;
    longint     first_cycle = -1;
    bit         lone;
    int         serial;
  endclass

  // Injection per codeword: errors, erasures, and whether erased bytes are
  // also corrupted. Header rows stay clean unless hit_header is set.
  class fault_t;
    int errors [$];
    int erasures [$];
    int corrupt_pct = 50;
    bit hit_header;
  endclass

  // ---------------------------------------------------------------------------
  // Codes, as static methods so that every call shares one copy
  // ---------------------------------------------------------------------------

  class sfcode;

    // GF(2^8), p(x) = 0x11D

    static logic [7:0] gf_exp [512];
    static int         gf_log [256];
    static logic [7:0] rs_gen [11];

    static function void gf_init();
      int x = 1;
      for (int i = 0; i < 255; i++) begin
        gf_exp[i] = 8'(x);
        gf_log[x] = i;
        x = x << 1;
        if (x & 'h100)
          x = x ^ 'h11D;
      end
      for (int i = 255; i < 512; i++)
        gf_exp[i] = gf_exp[i - 255];
      gf_log[0] = -1;

      // g(x) = (x + a^0)(x + a^1) ... (x + a^9), rs_gen[i] is the coefficient of x^i
      for (int i = 0; i < 11; i++)
        rs_gen[i] = 0;
      rs_gen[0] = 1;
      for (int r = 0; r < 10; r++) begin
        for (int i = 10; i > 0; i--)
          rs_gen[i] = rs_gen[i - 1] ^ gf_mul(rs_gen[i], gf_exp[r]);
        rs_gen[0] = gf_mul(rs_gen[0], gf_exp[r]);
      end
    endfunction

    static function logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
      if (a == 0 || b == 0)
        return 0;
      return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    static function logic [7:0] gf_inv(logic [7:0] a);
      return gf_exp[255 - gf_log[a]];
    endfunction

    static function logic [7:0] gf_alpha(int e);
      e = e % 255;
      if (e < 0)
        e += 255;
      return gf_exp[e];
    endfunction

    // RS(120,110): byte k is the coefficient of x^(119-k)

    static function void rs_encode(ref cw_t cw);
      logic [7:0] rem [10];
      logic [7:0] feedback;
      for (int i = 0; i < 10; i++)
        rem[i] = 0;
      for (int k = 0; k < 110; k++) begin
        feedback = cw[k] ^ rem[0];
        for (int i = 0; i < 9; i++)
          rem[i] = rem[i + 1] ^ gf_mul(feedback, rs_gen[9 - i]);
        rem[9] = gf_mul(feedback, rs_gen[0]);
      end
      for (int i = 0; i < 10; i++)
        cw[110 + i] = rem[i];
    endfunction

    static function void rs_syndromes(ref cw_t cw, output logic [7:0] syn [10]);
      logic [7:0] acc;
      for (int i = 0; i < 10; i++) begin
        acc = 0;
        for (int k = 0; k < 120; k++)
          acc = gf_mul(acc, gf_exp[i]) ^ cw[k];
        syn[i] = acc;
      end
    endfunction

    static function logic [7:0] poly_eval(ref logic [7:0] poly [11], input logic [7:0] x);
      logic [7:0] acc;
      acc = 0;
      for (int i = 10; i >= 0; i--)
        acc = gf_mul(acc, x) ^ poly[i];
      return acc;
    endfunction

    // Errors-and-erasures decoder with the acceptance rule of the specification:
    // at most 10 erasures, located roots equal to the locator degree and
    // 2e + f <= 10. Returns 1 and the corrected word when decodable.
    static function bit rs_decode(ref cw_t cw, ref flags_t erased,
                                     output cw_t fixed, output int located);
      logic [7:0] syn [10];
      logic [7:0] lambda [11];
      logic [7:0] prev [11];
      logic [7:0] temp [11];
      logic [7:0] omega [11];
      logic [7:0] delta;
      logic [7:0] x_inv;
      logic [7:0] numerator;
      logic [7:0] denominator;
      int         erasures;
      int         length;
      int         degree;
      int         roots;

      fixed = cw;
      located = 0;
      erasures = 0;
      rs_syndromes(cw, syn);

      // Erasure locator
      for (int i = 0; i < 11; i++)
        lambda[i] = 0;
      lambda[0] = 1;
      for (int k = 0; k < 120; k++) begin
        if (erased[k]) begin
          erasures++;
          if (erasures > 10)
            return 0;
          for (int i = 10; i > 0; i--)
            lambda[i] = lambda[i] ^ gf_mul(lambda[i - 1], gf_alpha(119 - k));
        end
      end
      prev = lambda;
      length = erasures;

      // Berlekamp-Massey from the erasure locator
      for (int r = erasures; r < 10; r++) begin
        delta = 0;
        for (int j = 0; j <= r; j++)
          delta = delta ^ gf_mul(lambda[j], syn[r - j]);
        if (delta == 0) begin
          for (int i = 10; i > 0; i--)
            prev[i] = prev[i - 1];
          prev[0] = 0;
        end else begin
          temp = lambda;
          for (int i = 1; i < 11; i++)
            lambda[i] = lambda[i] ^ gf_mul(delta, prev[i - 1]);
          if (2 * length <= r + erasures) begin
            for (int i = 0; i < 11; i++)
              prev[i] = gf_mul(temp[i], gf_inv(delta));
            length = r + 1 + erasures - length;
          end else begin
            for (int i = 10; i > 0; i--)
              prev[i] = prev[i - 1];
            prev[0] = 0;
          end
        end
      end

      degree = 0;
      for (int i = 0; i < 11; i++)
        if (lambda[i] != 0)
          degree = i;
      if (degree != length || 2 * length - erasures > 10)
        return 0;

      // Chien search over the 120 positions
      roots = 0;
      for (int k = 0; k < 120; k++)
        if (poly_eval(lambda, gf_alpha(-(119 - k))) == 0)
          roots++;
      if (roots != degree)
        return 0;

      // Forney: e = X * omega(1/X) / lambda'(1/X), first root a^0
      for (int i = 0; i < 11; i++)
        omega[i] = 0;
      for (int i = 0; i < 10; i++)
        for (int j = 0; j <= i; j++)
          omega[i] = omega[i] ^ gf_mul(syn[j], lambda[i - j]);
      for (int i = 0; i < 11; i++)
        temp[i] = 0;
      for (int i = 1; i < 11; i += 2)
        temp[i - 1] = lambda[i];
      for (int k = 0; k < 120; k++) begin
        x_inv = gf_alpha(-(119 - k));
        if (poly_eval(lambda, x_inv) == 0) begin
          numerator = gf_mul(gf_alpha(119 - k), poly_eval(omega, x_inv));
          denominator = poly_eval(temp, x_inv);
          if (denominator == 0)
            return 0;
          fixed[k] = cw[k] ^ gf_mul(numerator, gf_inv(denominator));
        end
      end
      located = degree;
      return 1;
    endfunction

    static function bit rs_is_codeword(ref cw_t cw);
      logic [7:0] syn [10];
      rs_syndromes(cw, syn);
      foreach (syn[i])
        if (syn[i] != 0)
          return 0;
      return 1;
    endfunction

    // Fire code over superframe bytes 2..10

    static function logic [15:0] fire_crc(logic [7:0] head [11]);
      logic [15:0] crc;
      logic        feedback;
      crc = 0;
      for (int n = 2; n <= 10; n++)
        for (int b = 7; b >= 0; b--) begin
          feedback = crc[15] ^ head[n][b];
          crc = {crc[14:0], 1'b0};
          if (feedback)
            crc = crc ^ 16'h782F;
        end
      return crc;
    endfunction

    // Header test on bytes 0..10 with their flags
    static function bit header_pass(sym_t head [11]);
      logic [7:0] data [11];
      foreach (head[n]) begin
        if (head[n][8])
          return 0;
        data[n] = head[n][7:0];
      end
      if (data[3] == 0 && data[4] == 0)
        return 0;
      return fire_crc(data) == {data[0], data[1]};
    endfunction

    // Frames and superframes

    // Superframe of size s: 120*s bytes, byte n = k*s + j is byte k of codeword j
    static function void make_superframe(rng_t rng, int s, bit bad_fire,
                                            bit zero_34, output logic [7:0] sf [])
      ;
      cw_t        cw;
      logic [7:0] head [11];
      logic [15:0] crc;

      sf = new[120 * s];
      for (int n = 0; n < 110 * s; n++)
        sf[n] = 8'(rng.next());

      // Header bytes 0..10
      for (int n = 0; n < 11; n++)
        head[n] = sf[n];
      if (zero_34) begin
        head[3] = 0;
        head[4] = 0;
      end else if (head[3] == 0 && head[4] == 0)
        head[4] = rng.byte_nonzero();
      crc = fire_crc(head);
      if (bad_fire)
        crc = crc ^ 16'(rng.range(1, 16'hFFFF));
      head[0] = crc[15:8];
      head[1] = crc[7:0];
      for (int n = 0; n < 11; n++)
        sf[n] = head[n];

      // Parity per column
      for (int j = 0; j < s; j++) begin
        for (int k = 0; k < 110; k++)
          cw[k] = sf[k * s + j];
        rs_encode(cw);
        for (int k = 110; k < 120; k++)
          sf[k * s + j] = cw[k];
      end
    endfunction

    // Apply a fault pattern: returns the received symbols
    static function void inject(rng_t rng, int s, ref logic [7:0] sf [],
                                   input fault_t fault, output sym_t rx [])
      ;
      bit used [120];
      int k;
      int e;
      int f;
      int first_free;

      rx = new[120 * s];
      for (int n = 0; n < 120 * s; n++)
        rx[n] = {1'b0, sf[n]};
      if (fault == null)
        return;

      for (int j = 0; j < s; j++) begin
        e = fault.errors.size() > 0 ? fault.errors[j % fault.errors.size()] : 0;
        f = fault.erasures.size() > 0 ? fault.erasures[j % fault.erasures.size()] : 0;
        foreach (used[i])
          used[i] = 0;

        // Rows holding header bytes of this column
        first_free = 0;
        if (!fault.hit_header)
          while (first_free * s + j <= 10)
            first_free++;

        for (int i = 0; i < e + f; i++) begin
          do
            k = rng.range(first_free, 119);
          while (used[k]);
          used[k] = 1;
          if (i < e)
            rx[k * s + j][7:0] = rx[k * s + j][7:0] ^ rng.byte_nonzero();
          else begin
            rx[k * s + j][8] = 1'b1;
            if (rng.chance(fault.corrupt_pct))
              rx[k * s + j][7:0] = rx[k * s + j][7:0] ^ rng.byte_nonzero();
          end
        end
      end
    endfunction

    // Random frame whose header test fails
    static function frame_t junk_frame(rng_t rng, int s);
      frame_t frame;
      sym_t   head [11];
      frame = new();
      for (int m = 0; m < 24 * s; m++)
        frame.bytes.push_back({1'b0, 8'(rng.next())});
      for (int n = 0; n < 11; n++)
        head[n] = frame.bytes[n];
      if (header_pass(head))
        frame.bytes[0] = frame.bytes[0] ^ 9'h001;
      return frame;
    endfunction

    // Pack a superframe into five logical frames of 24*s bytes
    static function void split_frames(int s, ref sym_t rx [], ref frame_t frames [$]);
      frame_t frame;
      for (int f = 0; f < 5; f++) begin
        frame = new();
        for (int m = 0; m < 24 * s; m++)
          frame.bytes.push_back(rx[f * 24 * s + m]);
        frames.push_back(frame);
      end
    endfunction

    // Self-test of the code functions

    static function int code_selftest(rng_t rng);
      cw_t        cw;
      cw_t        rx;
      cw_t        fixed;
      flags_t     erased;
      int         located;
      int         faults;
      int         e;
      int         f;
      int         k;
      logic [7:0] zeros [11];

      // A zero header has a zero Fire code
      faults = 0;
      foreach (zeros[i])
        zeros[i] = 0;
      if (fire_crc(zeros) != 0)
        faults++;

      for (int trial = 0; trial < 60; trial++) begin
        e = trial % 6;
        f = rng.range(0, 10 - 2 * e);
        for (int i = 0; i < 110; i++)
          cw[i] = 8'(rng.next());
        rs_encode(cw);
        if (!rs_is_codeword(cw))
          faults++;
        rx = cw;
        foreach (erased[i])
          erased[i] = 0;
        for (int i = 0; i < e + f; i++) begin
          do
            k = rng.below(120);
          while (erased[k] || rx[k] != cw[k]);
          if (i < e)
            rx[k] = rx[k] ^ rng.byte_nonzero();
          else begin
            erased[k] = 1;
            rx[k] = rx[k] ^ 8'(rng.next());
          end
        end
        if (!rs_decode(rx, erased, fixed, located) || located != e + f)
          faults++;
        for (int i = 0; i < 120; i++)
          if (fixed[i] != cw[i])
            faults++;
      end
      return faults;
    endfunction

  endclass

endpackage

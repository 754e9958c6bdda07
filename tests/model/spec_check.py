import sys


# ARITHMETIC HELPERS

def rnd(v, s):
    if s <= 0:
        return v << -s
    return (v + (1 << (s - 1)) - (1 if v < 0 else 0)) >> s


def shl(v, k):
    return rnd(v, -k)


def sat(v, n):
    high = (1 << (n - 1)) - 1
    return max(-high - 1, min(high, v))


def usat(v, n):
    return max(0, min((1 << n) - 1, v))


def bitlen(v):
    return (-v - 1 if v < 0 else v).bit_length()


def reciprocal(v, f):
    n = bitlen(v)
    a = min(rnd(v, n - 16), 65535)
    k = (a >> 7) & 255
    seed = ((1 << 32) // (32832 + 128 * k) + 1) >> 1
    u = (1 << 32) - a * seed
    return min(rnd(seed * u, 32), 32767), f - 14 - n


# REGRESSOR

def field(word, low):
    value = (word >> low) & 4095
    return value - 4096 if value & 2048 else value


def negate(v):
    return 2047 if v == -2048 else -v


def regressor(words, n):
    x = []
    for t in range(4):
        s = n - 1 + t
        i0, q0, i1, q1 = (field(words[s], low) for low in (0, 12, 24, 36))
        x += [[i0, q0, i1, q1],
              [q0, negate(i0), q1, negate(i1)],
              [negate(i0), negate(q0), negate(i1), negate(q1)],
              [negate(q0), i0, negate(q1), i1]][s % 4]
    return x


# ONE UPDATE

def update(state, x, m, reference):
    mant, expo, w = state["M"], state["E"], state["W"]
    pm, pe = [], []
    for i in range(16):
        sa = sum(mant[i][j] * x[j] for j in range(16))
        h = bitlen(sa) - 15
        pm.append(sat(rnd(sa, h), 16))
        pe.append(expo[i] - 40 + h)

    a = (1 << 24) - (1 << (24 - m))
    for i in range(16):
        a = sat(a + sat(shl(x[i] * pm[i], pe[i] + 13), 48), 48)
    a = max(a, 1 << 16)
    rm, re = reciprocal(a, 24)
    km = [sat(rnd(rm * pm[i], 15), 16) for i in range(16)]
    ke = [pe[i] + re + 15 for i in range(16)]

    y = sat(rnd(sum(x[j] * w[j] for j in range(16)), 11), 20)
    d = reference if reference is not None else (32768 if y >= 0 else -32768)
    err = sat(d - y, 20)
    state["W"] = [sat(w[j] + shl(km[j] * err, ke[j]), 20) for j in range(16)]

    rows, exponents = [], []
    for i in range(16):
        row = []
        for j in range(16):
            pw = mant[i][j] << 8 if j >= i else sat(shl(mant[j][i], expo[j] - expo[i] + 8), 40)
            qw = sat(shl(km[i] * pm[j], ke[i] + pe[j] - expo[i] + 37), 40)
            value = sat(pw - qw, 40)
            for shift in (m, 2 * m, 4 * m):
                value = sat(value + rnd(value, shift), 40)
            row.append(value)
        h = max(bitlen(v) for v in row) - 15
        e = expo[i] - 8 + h
        if e < 0:
            h, e = h - e, 0
        if e > 31:
            h, e = h - (e - 31), 31
        rows.append([sat(rnd(v, h), 16) for v in row])
        exponents.append(e)
    state["M"], state["E"] = rows, exponents
    return err


# BURST

def train(words, code, m, scale, pe, carry, state):
    if not (carry and state["valid"]):
        state["M"] = [[16384 if i == j else 0 for j in range(16)] for i in range(16)]
        state["E"] = [pe] * 16
        state["W"] = [0] * 16
    ep = 0
    for u in range(142):
        if u < 26:
            update(state, regressor(words, 61 + u), m, -32768 if (code >> u) & 1 else 32768)
        else:
            n = 87 + u - 26 if u < 84 else 60 - (u - 84)
            ep = usat(ep + update(state, regressor(words, n), m, None) ** 2, 48)
    state["valid"] = True
    rm, re = reciprocal(max(ep, 1 << 20), 30)
    return scale * rm, re, ep


def llrs(words, w, fm, fe):
    out = []
    for q in range(116):
        x = regressor(words, 3 + q if q < 58 else 29 + q)
        yf = sat(rnd(sum(x[j] * w[j] for j in range(16)), 11), 20)
        out.append(sat(shl(yf * fm, fe - 15), 6))
    return out


# COMPARE WITH THE PACKAGE

def main(path):
    lines = [line.split() for line in open(path) if line.startswith("DUMP ")]
    if not lines:
        print("SPEC CHECK FAIL: no dump lines in " + path)
        return 1
    state = {"valid": False}
    bursts = misses = 0
    index = 0
    while index < len(lines):
        tags = [line[1] for line in lines[index:index + 152]]
        if tags != ["config"] + ["word"] * 148 + ["job", "llr", "state"]:
            print("SPEC CHECK FAIL: dump out of order at burst %d" % bursts)
            return 1
        code, m, scale, pe, carry = (int(v) for v in lines[index][2:])
        words = [int(line[2], 16) for line in lines[index + 1:index + 149]]
        job, llr, saved = ([int(v) for v in line[2:]] for line in lines[index + 149:index + 152])
        index += 152

        fm, fe, ep = train(words, code, m, scale, pe, carry, state)
        expected_state = []
        for i in range(16):
            expected_state += [state["E"][i]] + state["M"][i]
        checks = {
            "job": job == [fm, fe, ep] + state["W"],
            "LLRs": llr == llrs(words, state["W"], fm, fe),
            "state": saved == expected_state,
        }
        for name, ok in checks.items():
            if not ok:
                print("MISS burst %d: %s mismatch against the exact-integer arithmetic" % (bursts, name))
                misses += 1
        bursts += 1
    print("FIGURE spec_check_bursts %d" % bursts)
    print("SPEC CHECK PASS" if misses == 0 else "SPEC CHECK FAIL")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))

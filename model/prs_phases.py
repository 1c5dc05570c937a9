# ETSI EN 300 401, clause 14.3.2, transmission mode I: phi_k = pi/2 (h(i, k - k') + n).
# Carrier index 0 is k = -768, 767 is k = -1, 768 is k = 1 and 1535 is k = 768.
H_TABLE = [
    [0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1],
    [0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0],
    [0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3],
    [0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2],
]

# (k', i, n) for each block of 32 carriers, k' the first carrier of the block
MODE_I_ROWS = [
    (-768, 0, 1), (-736, 1, 2), (-704, 2, 0), (-672, 3, 1), (-640, 0, 3), (-608, 1, 2),
    (-576, 2, 2), (-544, 3, 3), (-512, 0, 2), (-480, 1, 1), (-448, 2, 2), (-416, 3, 3),
    (-384, 0, 1), (-352, 1, 2), (-320, 2, 3), (-288, 3, 3), (-256, 0, 2), (-224, 1, 2),
    (-192, 2, 2), (-160, 3, 1), (-128, 0, 1), (-96, 1, 3), (-64, 2, 1), (-32, 3, 2),
    (1, 0, 3), (33, 3, 1), (65, 2, 1), (97, 1, 1), (129, 0, 2), (161, 3, 2),
    (193, 2, 1), (225, 1, 0), (257, 0, 2), (289, 3, 2), (321, 2, 3), (353, 1, 3),
    (385, 0, 0), (417, 3, 2), (449, 2, 1), (481, 1, 3), (513, 0, 3), (545, 3, 3),
    (577, 2, 3), (609, 1, 0), (641, 0, 3), (673, 3, 0), (705, 2, 1), (737, 1, 1),
]


def frequency_index(carrier):
    """Carrier index 0..1535 as sent by the tuners to k of the standard."""
    return carrier - 768 if carrier < 768 else carrier - 767


def prs_phase_index(carrier):
    """Phase of the reference symbol on this carrier in quarter turns."""
    k = frequency_index(carrier)
    for start, i, n in MODE_I_ROWS:
        if start <= k <= start + 31:
            return (H_TABLE[i][(k - start) % 16] + n) % 4
    raise ValueError(carrier)

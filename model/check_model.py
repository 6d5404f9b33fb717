"""Self-test of the reference model: coding round trip, clean decode at every offset, a collision.
Usage: python3 model/check_model.py [--corrupt] (the option flips one sent bit to show a failure)."""

import sys

import numpy as np

import channel
import limonite_model as model
from make_cases import settings_with


def clean_slot(bursts, noise=0.0, seed=1):
    rng = np.random.default_rng(seed)
    samples_i, samples_q = channel.slot_samples(bursts, noise, rng)
    return {"samples_i": samples_i, "samples_q": samples_q, "count": model.SLOT_SAMPLES,
            "arrived_in_time": [True] * model.DETECTOR_SAMPLES, "tag": 0, "extra": False,
            "off_grid": False, "settings": settings_with()}


def check_round_trip(corrupt):
    rng = np.random.default_rng(11)
    for trial in range(20):
        payload = [int(bit) for bit in rng.integers(0, 2, model.PAYLOAD_BITS)]
        bits = model.burst_bits(model.DEFAULT_HEADER, payload)
        assert bits[:32] == model.header_bits(model.DEFAULT_HEADER)
        assert bits[-6:] == [0] * 6
        if corrupt and trial == 0:
            bits[100] ^= 1
        code_0, code_1 = model.encode(bits)
        llr_i = np.where(code_0 == 0, 7, -7)
        llr_q = np.where(code_1 == 0, 7, -7)
        decoded, crc_ok = model.decode(llr_i, llr_q)
        assert decoded == bits, f"trial {trial}: decoded bits differ"
        assert crc_ok, f"trial {trial}: CRC of the decoded burst fails"
        assert model.words_to_bits(model.bits_to_words(decoded)) == decoded
    assert model.unique_word_from_header(model.DEFAULT_HEADER) == model.DEFAULT_UNIQUE_WORD
    assert model.crc16_xmodem([int(bit) for bit in format(int.from_bytes(b"123456789", "big"), "072b")]) == 0x31C3
    print("round trip: 20 bursts encoded and decoded, CRC and unique word as specified")


def check_offsets():
    for offset in model.OFFSETS:
        burst = channel.Burst(offset, 400.0, phase=0.7 * offset, frequency=0.0002)
        result = model.process_slot(clean_slot([burst], seed=offset + 20))
        detection = result["detection"]
        assert detection["count"] == 1, f"offset {offset}: {detection['count']} arrivals"
        assert detection["offset_1"] == offset, f"offset {offset}: found {detection['offset_1']}"
        assert result["strong_crc"], f"offset {offset}: strong CRC fails"
        assert result["strong_bits"] == burst.bits, f"offset {offset}: bits differ"
    print("clean single burst: detected and decoded with CRC pass at every offset -8..+8")


def check_collision():
    strong = channel.Burst(-3, 700.0, phase=0.4, frequency=0.0003)
    weak = channel.Burst(4, channel.amplitude_below(700.0, 6), phase=-2.1, frequency=-0.0002)
    result = model.process_slot(clean_slot([strong, weak], noise=20.0, seed=5))
    detection = result["detection"]
    assert detection["count"] == 2, f"collision: {detection['count']} arrivals"
    assert (detection["offset_1"], detection["offset_2"]) == (-3, 4)
    assert result["strong_crc"] and result["strong_bits"] == strong.bits, "collision: strong fails"
    assert result["weak_crc"] and result["weak_bits"] == weak.bits, "collision: weak fails"
    print(f"6 dB collision: both bursts decoded, power ratio {detection['ratio']}/256")


def check_reversed_crc():
    rng = np.random.default_rng(12)
    agree = 0
    passes = 0
    for trial in range(4000):
        if trial % 2:
            bits = [int(bit) for bit in rng.integers(0, 2, model.BURST_BITS)]
        else:
            payload = [int(bit) for bit in rng.integers(0, 2, model.PAYLOAD_BITS)]
            bits = model.burst_bits(int(rng.integers(0, 1 << 32)), payload)
            if trial % 4 == 2:
                bits[int(rng.integers(0, 250))] ^= 1
        forward = model.crc_check_forward(bits)
        assert forward == model.crc_check_reversed(bits), f"trial {trial}: checks differ"
        agree += 1
        passes += forward
    print(f"reversed CRC check equals the forward check on {agree} streams ({passes} pass)")


def main():
    corrupt = "--corrupt" in sys.argv[1:]
    check_round_trip(corrupt)
    check_offsets()
    check_collision()
    check_reversed_crc()
    print("model self-test passed")


if __name__ == "__main__":
    main()

import os

# A stand-in for the timer in flat_timing.py: one FF session that meets timing everywhere but
# prints a hold requirement line without its wire field, which the check must not pass.
lines = ["ANNOTATION", "END ANNOTATION",
         f"FLAT_SLACK corner={os.environ['CORNER']} mode={os.environ['SIGNOFF_MODE']} "
         "setup_wns=120.0 setup_tns=0.0 hold_wns=5.0 hold_tns=0.0"]
for check in ["setup", "hold"]:
    for level in ["slice", "top", "crossing"]:
        lines.append(f"FLAT_LEVEL check={check} level={level} failing=0 wns=0.0")
lines.extend(["FLAT_PORT slice=u_slice0 group=xi_req_node earliest=21.3",
              "FLAT_OUTPUT slice=u_slice0 group=pad_req_ctr pins=64 untimed=0 required=4.3 wire=28.0 ps",
              "FLAT_OUTPUT slice=u_slice0 group=xo_rsp_ctr pins=64 untimed=0 required=-4.1 ps"])
print("\n".join(lines))

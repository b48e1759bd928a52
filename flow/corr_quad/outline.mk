# Fixed at 50% starting utilization of the synthesized area with scan flops (146,616 um2).
export DIE_AREA = 0 0 684.94 446.08
export CORE_AREA = 5.52 5.44 679.42 440.64

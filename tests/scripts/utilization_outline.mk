# Outline of the utilization cases: a 900 x 300 um core
export DIE_AREA  = 0 0 940 340
export CORE_AREA = 20 20 920 320

# OUTLINE
# Fixed at RTL freeze, in um. flow/floorplan.py copies it into floorplan.mk, and
# scripts/check_floorplan.py holds every layout DEF to it.
export DIE_AREA = 0 0 2625.000 2625.000
export CORE_AREA = 362.880 362.880 2261.760 2260.440

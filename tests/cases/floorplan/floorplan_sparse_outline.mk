# expect: utilization
# A starting utilization of 60% instead of 52%
export FLOORPLAN_UTILIZATION = 0.60

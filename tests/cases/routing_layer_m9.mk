# Signals allowed up to M9, which must carry supply alone: the floorplan check has to fail.
include flow/config.mk
export MAX_ROUTING_LAYER = M9

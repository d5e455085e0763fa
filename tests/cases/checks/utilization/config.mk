export CORE_AREA = 0 0 20 20

# signals allowed up to TopMetal1 inside the partition
set_routing_layers -signal Metal2-TopMetal1

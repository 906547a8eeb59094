violation type: Short
	srcs: net:eco_net1 net:eco_net2
	bbox = ( 100.0, 100.0 ) - ( 100.2, 100.4 ) on Layer Metal2
